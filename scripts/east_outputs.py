#!/usr/bin/env python3
"""Count the east-edge output ports whose port buffer or source register stands west of the SRAM stack."""
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")


def read_def(path):
    units = 1000
    die = None
    pins = {}
    insts = {}
    nets = {}
    section = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif text.startswith(("PINS ", "COMPONENTS ", "NETS ")):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if not body.startswith("- "):
                continue
            name = body.split()[1]
            if section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", body)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
                net = re.search(r"\+ NET (\S+)", body)
                if direction and place and net:
                    pins[name] = (direction.group(1), int(place.group(1)), int(place.group(2)), net.group(1))
            elif section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
                insts[name] = (body.split()[2], int(place.group(1)) if place else None,
                               int(place.group(2)) if place else None)
            elif section == "NETS":
                terms = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
                nets[name] = [(inst, pin) for inst, pin in terms if inst != "PIN"]
    return units, die, pins, insts, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--list", action="store_true", help="print one line per port")
    args = parser.parse_args()

    units, die, pins, insts, nets = read_def(args.def_file)
    stack_x = [x for master, x, _ in insts.values() if master == args.macro]
    if not stack_x:
        sys.exit(f"no {args.macro} in {args.def_file}")
    stack_west = min(stack_x)

    driver = {}
    inputs = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if pin in OUTPUT_PINS:
                driver[net] = inst
            elif pin == "A":
                inputs[inst] = net

    def source_register(inst):
        for _ in range(16):
            master = insts[inst][0]
            if REGISTER.match(master):
                return inst
            if not PASS_THROUGH.match(master) or inst not in inputs:
                return None
            inst = driver.get(inputs[inst])
            if inst is None:
                return None
        return None

    ports = sorted(name for name, (direction, x, _, _) in pins.items()
                   if direction == "OUTPUT" and die[2] - x <= units)
    buffers_west = registers_west = 0
    for port in ports:
        net = pins[port][3]
        buffer = driver.get(net)
        register = source_register(buffer) if buffer else None
        buffer_x = insts[buffer][1] if buffer else None
        register_x = insts[register][1] if register else None
        buffer_is_west = buffer_x is not None and buffer_x < stack_west
        register_is_west = register_x is not None and register_x < stack_west
        buffers_west += buffer_is_west
        registers_west += register_is_west
        if args.list:
            def microns(value):
                return "-" if value is None else f"{value / units:.1f}"
            print(f"{port} buffer {buffer} x {microns(buffer_x)} register {register} x {microns(register_x)}"
                  f"{' buffer-west' if buffer_is_west else ''}{' register-west' if register_is_west else ''}")

    print(f"stack west edge x {stack_west / units:.2f} um, east edge x {die[2] / units:.2f} um")
    print(f"east-edge outputs {len(ports)}, port buffer west of the stack {buffers_west}, "
          f"source register west of the stack {registers_west}")


if __name__ == "__main__":
    main()
