# usage: gatesyn tools/synth.tcl KEYS NETLIST SDC THREADS RTL...
lassign $argv keys netlist sdc threads
set rtl_files [lrange $argv 4 end]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells kept out of the netlist
# Flops without Q_N and without scan keep the later scan swap one to one.
set_dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written, for the rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top iguana_acf -parameter KEYS=$keys $rtl_files
link_design iguana_acf
read_sdc -read_dir /opt/signoff $sdc

# inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages [file dirname $netlist]/stages
report_design_area
report_cell_usage -flat
report_wns
report_tns
write_netlist -flat $netlist
