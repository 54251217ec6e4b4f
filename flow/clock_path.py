# ==============================================================================
# clock_path.py : the clock path from the port to one register, from a DEF
# ==============================================================================
# Follows the clock pin of a register back through the tree's buffers,
# inverters and clock gates to the port, and prints each cell with its master,
# its place in um and the fanout of the net it drives. Reads the DEF alone,
# so it shows the tree's shape, not its delays.
#
#   python3 flow/clock_path.py LAYOUT.def 'REGISTER'
#
# REGISTER is the instance name as the DEF writes it, escapes included.
import re
import sys

OUTPUT_PINS = {"Y", "X", "GCLK", "Q"}
INPUT_PINS = ("A", "CLK")


def read_def(path):
    """Masters and places of the components, and the pins of each net."""
    components, nets = {}, {}
    section, text = None, ""
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section, text = None, ""
                continue
            if section is None:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if found:
                    components[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
            else:
                found = re.match(r"\s*-\s+(\S+)", text)
                if found:
                    head = re.split(r"\+\s*(?:ROUTED|USE|SOURCE|FIXED|COVER|NOSHIELD)", text)[0]
                    nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            text = ""
    return components, nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_path.py LAYOUT.def REGISTER")
    components, nets = read_def(sys.argv[1])
    if not components or not nets:
        sys.exit(f"clock_path: no components or nets read from {sys.argv[1]}")
    units = 1000
    with open(sys.argv[1]) as source:
        for line in source:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
                break
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    register = sys.argv[2]
    if register not in components:
        sys.exit(f"clock_path: no instance {register}")
    net = net_of.get((register, "CLK"))
    if net is None:
        sys.exit(f"clock_path: {register} has no net on its CLK pin")
    path = []
    while True:
        drivers = [(i, p) for i, p in nets[net] if i != "PIN" and p in OUTPUT_PINS]
        if not drivers:
            ports = [p for i, p in nets[net] if i == "PIN"]
            if not ports:
                sys.exit(f"clock_path: net {net} has neither a driver nor a port")
            path.append((f"port {ports[0]}", None, net))
            break
        instance = drivers[0][0]
        path.append((instance, components.get(instance), net))
        inputs = [p for p in INPUT_PINS if (instance, p) in net_of]
        if not inputs:
            sys.exit(f"clock_path: {instance} has no input pin A or CLK")
        net = net_of[(instance, inputs[0])]
    stages = 0
    for instance, component, net in reversed(path):
        fanout = sum(1 for i, p in nets[net] if i != "PIN") - 1
        if component is None:
            print(f"{instance:42s}")
            continue
        stages += 1
        master, x, y = component
        print(f"{stages:3d} {instance:38s} {master:18s} {x / units:9.1f} {y / units:9.1f}  fanout {fanout}")


main()
