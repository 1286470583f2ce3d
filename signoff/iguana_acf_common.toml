design = "design.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers and chains are inserted after the floorplan, and the scan outputs are tied low until then"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-register synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from their pins, and the tester holds them inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.released"]
reason = "core reset status, two registers on fabric_clk that no reset clears, read by the slave as data"

[[crossing]]
scheme = "synchroniser"
from = ["u_slave.request"]
reason = "four-phase request of the register access, two registers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "four-phase acknowledge of the register access, two registers on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_slave.held_address", "u_slave.held_write", "u_slave.held_write_data"]
reason = "held transfer, stable from the request until the acknowledge falls and used in the core only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data", "u_registers.read_error"]
reason = "read result, captured in the core before the acknowledge rises and loaded by the slave only under the synchronized acknowledge"

# a record held in the history while its slice neighbours start records, for the gated hold path
[[extra_bench]]
top = "slice_hold_tb"
files = ["tests/acf_bench_pkg.sv", "tests/slice_hold_tb.sv"]
plusargs = ["+pass=0", "+pass=1"]

# The kit's density rules are global rules over a die and include TopMetal2, which belongs to the
# chip, so they are run over the merged chip and not here.
[decks]
extra_rules = true

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike and BUSY like IDLE, so the slave decodes only ahb_htrans[1]"
