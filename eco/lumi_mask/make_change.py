#!/usr/bin/env python3
# Luminosity mask change file

import argparse
import glob
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from netlist import Netlist, read_pin_directions

PREFIX = "make_change"


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed top
print(f"{PREFIX}: reading {args.netlist}")
netlist = Netlist.read(args.netlist)
directions = read_pin_directions(args.liberty)
drivers = {}
loads = {}
for instance in netlist.instances.values():
    for pin, net in instance.pins.items():
        if not isinstance(net, str):
            continue
        if directions.get(instance.cell, {}).get(pin) == "output":
            drivers[net] = (instance.name, pin)
        else:
            loads.setdefault(net, []).append((instance.name, pin))


def cell_of(net):
    if net not in drivers:
        fail(f"net {net} has no cell driver")
    return netlist.instances[drivers[net][0]]


def through_buffers(net):
    while net in drivers and cell_of(net).cell.startswith("BUF"):
        net = cell_of(net).pins["A"]
    return net


def only(names, what):
    if len(names) != 1:
        fail(f"expected one {what}, found {len(names)}: {names}")
    return names[0]


def flop(prefix):
    return only([name for name in netlist.instances if name.startswith(prefix + "$")], prefix)


def expect(instance, cell, pins):
    if not instance.cell.startswith(cell):
        fail(f"{instance.name} is {instance.cell}, expected {cell}")
    for pin, net in pins.items():
        if instance.pins.get(pin) != net:
            fail(f"{instance.name} pin {pin} is on {instance.pins.get(pin)}, expected {net}")


# Check the register block terms the change splices into
regs = "u_top_regs/"
kill = regs + "_0443_"
high_address = regs + "_0418_"
request_n = regs + "_0420_"
low_seven = regs + "_0419_"
write_n = regs + "_0244_"
status_old = regs + "_0237_"
expect(cell_of(kill), "OR2", {"A": high_address, "B": regs + "_0421_"})
expect(cell_of(regs + "_0421_"), "OR3", {"A": "reg_write", "B": low_seven, "C": request_n})
expect(cell_of(low_seven), "AND3", {"A": "reg_address[0]", "C": "reg_address[1]"})
if through_buffers(cell_of(low_seven).pins["B"]) != "reg_address[2]":
    fail(f"{low_seven} does not decode reg_address[2]")
expect(cell_of(request_n), "NAND2", {"B": "reg_request"})
expect(cell_of(write_n), "INV", {"A": "reg_write"})
expect(cell_of(status_old), "OA21", {"A1": high_address, "B": regs + "_0235_"})
status_flop = flop(regs + "reg_status[0]")
if netlist.instances[status_flop].pins["D"] != status_old:
    fail(f"{status_flop} D is not on {status_old}")
reset_regs = cell_of(request_n).pins["A"]
if through_buffers(reset_regs) != "top_core_reset_n":
    fail(f"{reset_regs} is not a buffered top_core_reset_n")
kill_n = netlist.instances[flop(regs + "reg_read_data[1]")].pins["D"]
kill_n = cell_of(kill_n).pins["B"]
if through_buffers(kill_n) != regs + "_0422_":
    fail(f"{kill_n} is not the buffered read enable {regs}_0422_")
expect(cell_of(regs + "_0422_"), "NOR2", {"A": high_address, "B": regs + "_0421_"})

lines = []
add = lines.append

# Spare groups of the far bits
# Five spare groups stand near the register block and the adder, so three
# bits take their flip-flop, AOI22 and OAI22 from the far groups along the
# strip. Their cells are held to the group by naming its tie cell as the
# near instance, and their repeaters follow them.
far_groups = {1: "spare_06", 5: "spare_07", 7: "spare_05"}

# Groups held for the strip's wire
# The roots of the nets into every group stay in groups 0, 2, 3 and 4, with
# the kill root in group 4 where the strip starts, because the chooser
# would otherwise match one of them to the BUFx8 of group 1, on the adder's
# side of the register block. Group 7 relays the load and hold nets and
# bit 7's write data on to group 5. The count enables of partitions 1 and 7
# stand in groups 2 and 4, the near groups closest to groups 6 and 5, and
# bit 7's read data is repeated in group 4, which keeps those runs to
# 192 um or less on one driver.
root_groups = {"load": "spare_02", "hold": "spare_00", "read_n": "spare_03", "kill": "spare_04"}
strip_group = "spare_07"
strip_bits = [bit for bit, group in far_groups.items() if group in ("spare_05", strip_group)]
enable_groups = {1: "spare_02", 7: "spare_04"}
read_relay_groups = {7: "spare_04"}
write_relay_groups = {7: "spare_07"}


def buffered(name, kind, near, source, loads_net):
    """A repeater of the given kind from source to a new net loads_net."""
    add(f"cell {name} {kind} near {near}")
    add(f"net {loads_net}")
    add(f"connect {name} A {source}")
    add(f"connect {name} Y {loads_net}")


def relayed(name, kind, near, source, loads_net):
    """A two-input gate with both inputs on source, used as a buffer."""
    add(f"cell {name} {kind} near {near}")
    add(f"net {loads_net}")
    add(f"connect {name} A {source}")
    add(f"connect {name} B {source}")
    add(f"connect {name} Y {loads_net}")


# Decode of address 0x0007
status_near = status_flop
add("# decode of address 0x0007 from the existing terms")
add(f"cell access_low nor2 near {status_near}")
add(f"cell access_n nand2 near {status_near}")
add(f"cell load_n or2 near {status_near}")
add(f"cell load inv near {status_near}")
add(f"cell hold and2 near {status_near}")
add(f"cell read_n or2 near {status_near}")
for net in ("eco_access_low", "eco_access_n", "eco_load_n", "eco_load_local", "eco_hold_local", "eco_read_n_local"):
    add(f"net {net}")
add(f"connect access_low A {high_address}")
add(f"connect access_low B {request_n}")
add("connect access_low Y eco_access_low")
add("connect access_n A eco_access_low")
add(f"connect access_n B {low_seven}")
add("connect access_n Y eco_access_n")
add("connect load_n A eco_access_n")
add(f"connect load_n B {write_n}")
add("connect load_n Y eco_load_n")
add("connect load A eco_load_n")
add("connect load Y eco_load_local")
add("connect hold A eco_load_n")
add(f"connect hold B {reset_regs}")
add("connect hold Y eco_hold_local")
add("connect read_n A eco_access_n")
add("connect read_n B reg_write")
add("connect read_n Y eco_read_n_local")

# Repeaters for the nets that reach every bit
add("")
add("# repeaters for the nets into every group, and relays in the strip")
buffered("load_buffer", "buf", f"{root_groups['load']}_tie_low", "eco_load_local", "eco_load")
buffered("hold_buffer", "buf", f"{root_groups['hold']}_tie_low", "eco_hold_local", "eco_hold")
buffered("read_n_buffer", "buf", f"{root_groups['read_n']}_tie_low", "eco_read_n_local", "eco_read_n")
buffered("kill_buffer", "buf", f"{root_groups['kill']}_tie_low", kill, "eco_kill")
relayed("load_relay", "or2", f"{strip_group}_tie_low", "eco_load", "eco_load_strip")
relayed("hold_relay", "and2", f"{strip_group}_tie_low", "eco_hold", "eco_hold_strip")

# Status of address 0x0007
add("")
add("# address 0x0007 answers done")
add(f"cell status and2 near {status_near}")
add("net eco_status_d")
add(f"connect status A {status_old}")
add("connect status B eco_access_n")
add("connect status Y eco_status_d")
add(f"disconnect {status_flop} D")
add(f"connect {status_flop} D eco_status_d")

# Mask register bits
for bit in range(8):
    write_data = cell_of(f"reg_write_data[{bit}]")
    if not write_data.cell.startswith("INV"):
        fail(f"reg_write_data[{bit}] is driven by {write_data.cell}, not an inverter")
    write_data_n = write_data.pins["A"]
    chip_id = flop(f"{regs}chip_id[{bit}]")
    add("")
    add(f"# LUMI_MASK[{bit}], stored true so that QN is its inverse")
    near = f"{far_groups[bit]}_tie_low" if bit in far_groups else chip_id
    add(f"cell lumi_mask_{bit} dff near {near} clock clk_core")
    add(f"cell lumi_mask_d_{bit} aoi22 near {near}")
    if bit in write_relay_groups:
        # Send the write data true from the spare BUFx8 and invert it in the relay group
        buffered(f"write_data_{bit}", "buf", write_data.name, f"reg_write_data[{bit}]", f"eco_write_data_{bit}")
        relayed(f"write_data_n_{bit}", "nand2", f"{write_relay_groups[bit]}_tie_low", f"eco_write_data_{bit}",
                f"eco_write_data_n_{bit}")
        write_data_n = f"eco_write_data_n_{bit}"
    elif bit in far_groups:
        buffered(f"write_data_n_{bit}", "inv", write_data.name, f"reg_write_data[{bit}]", f"eco_write_data_n_{bit}")
        write_data_n = f"eco_write_data_n_{bit}"
    add(f"net eco_lumi_mask_d_{bit}")
    strip = "_strip" if bit in strip_bits else ""
    add(f"connect lumi_mask_d_{bit} A1 eco_load{strip}")
    add(f"connect lumi_mask_d_{bit} A2 {write_data_n}")
    add(f"connect lumi_mask_d_{bit} B1 eco_hold{strip}")
    add(f"connect lumi_mask_d_{bit} B2 lumi_mask_{bit}.QN")
    add(f"connect lumi_mask_d_{bit} Y eco_lumi_mask_d_{bit}")
    add(f"connect lumi_mask_{bit} D eco_lumi_mask_d_{bit}")

# Mask of the far bits across the strip
# Invert QN beside the far flip-flop with a NAND2 and send the true mask to
# the count enable through the group's BUFx8.
mask_nets = {}
for bit in sorted(far_groups):
    add("")
    add(f"# true LUMI_MASK[{bit}] from {far_groups[bit]} to the adder")
    add(f"cell mask_invert_{bit} nand2 near lumi_mask_{bit}")
    add(f"net eco_mask_local_{bit}")
    add(f"connect mask_invert_{bit} A lumi_mask_{bit}.QN")
    add(f"connect mask_invert_{bit} B lumi_mask_{bit}.QN")
    add(f"connect mask_invert_{bit} Y eco_mask_local_{bit}")
    buffered(f"mask_buffer_{bit}", "buf", f"mask_invert_{bit}", f"eco_mask_local_{bit}", f"eco_mask_{bit}")
    mask_nets[bit] = f"eco_mask_{bit}"

# Read data bits
for bit in range(8):
    read_flop = flop(f"{regs}reg_read_data[{bit}]")
    old_d = netlist.instances[read_flop].pins["D"]
    if len(loads.get(old_d, [])) != 1:
        fail(f"{old_d} has other loads than {read_flop}")
    driver = cell_of(old_d)
    add("")
    add(f"# read data bit {bit} takes LUMI_MASK[{bit}] at address 0x0007")
    far = bit in far_groups
    add(f"cell read_data_{bit} oai22 near {far_groups[bit] + '_tie_low' if far else read_flop}")
    if driver.cell.startswith("NOR2"):
        expect(driver, "NOR2", {"A": kill})
        value_n = driver.pins["B"]
    else:
        expect(driver, "OA21", {"B": kill_n})
        value_n = f"eco_read_value_n_{bit}"
        if far:
            # Make the value near its OA21 and send it out through an
            # INVx2, because the OA21 inputs have base loads and a NOR2x1
            # is too weak for the strip.
            add(f"cell read_value_{bit} or2 near {read_flop}")
            add(f"net eco_read_value_{bit}")
            add(f"connect read_value_{bit} A {driver.pins['A1']}")
            add(f"connect read_value_{bit} B {driver.pins['A2']}")
            add(f"connect read_value_{bit} Y eco_read_value_{bit}")
            buffered(f"read_value_n_{bit}", "inv", read_flop, f"eco_read_value_{bit}", value_n)
        else:
            add(f"cell read_value_n_{bit} nor2 near {read_flop}")
            add(f"net {value_n}")
            add(f"connect read_value_n_{bit} A {driver.pins['A1']}")
            add(f"connect read_value_n_{bit} B {driver.pins['A2']}")
            add(f"connect read_value_n_{bit} Y {value_n}")
    add(f"connect read_data_{bit} A1 eco_kill")
    add(f"connect read_data_{bit} A2 {value_n}")
    add(f"connect read_data_{bit} B1 eco_read_n")
    add(f"connect read_data_{bit} B2 lumi_mask_{bit}.QN")
    if far:
        # Drive the far read data back through the group's INVx2 pair
        add(f"net eco_read_data_n_{bit}")
        add(f"connect read_data_{bit} Y eco_read_data_n_{bit}")
        buffered(f"read_data_inverse_{bit}", "inv", f"read_data_{bit}", f"eco_read_data_n_{bit}", f"eco_read_data_p_{bit}")
        near = f"{read_relay_groups[bit]}_tie_low" if bit in read_relay_groups else f"read_data_{bit}"
        buffered(f"read_data_buffer_{bit}", "inv", near, f"eco_read_data_p_{bit}", f"eco_read_data_d_{bit}")
    else:
        add(f"net eco_read_data_d_{bit}")
        add(f"connect read_data_{bit} Y eco_read_data_d_{bit}")
    add(f"disconnect {read_flop} D")
    add(f"connect {read_flop} D eco_read_data_d_{bit}")

# Count gating in the adder
adder = "u_lumi_adder/"
valid_flop = flop(f"{adder}count_valid[0]")
add("")
add("# active-high reset for the count enables")
add(f"cell count_reset inv near {valid_flop}")
add("net eco_count_reset")
reset_adder = None
for partition in range(8):
    valid = f"xcnt_valid[{partition}]"
    net = valid
    while True:
        buffers = [name for name, pin in loads.get(net, []) if netlist.instances[name].cell.startswith("BUF")]
        if not buffers:
            break
        net = netlist.instances[only(buffers, f"buffer on {net}")].pins["Y"]
    gates = []
    for name, pin in loads[net]:
        instance = netlist.instances[name]
        output = instance.pins["Y"]
        flops = [load for load, load_pin in loads.get(output, []) if load_pin == "D"]
        target = netlist.instances[only(flops, f"flop on {output}")].name
        if target.startswith(f"{adder}count_valid["):
            continue
        if not instance.cell.startswith("AND3"):
            fail(f"{name} feeds {target} but is {instance.cell}, not AND3")
        reset_pins = [p for p, n in instance.pins.items()
                      if p != "Y" and n != net and through_buffers(n) == "top_core_reset_n"]
        reset_pin = only(reset_pins, f"reset pin of {name}")
        gates.append((name, reset_pin, instance.pins[reset_pin], target))
    if len(gates) != 7:
        fail(f"partition {partition}: {len(gates)} gated count inputs, expected 7")
    if reset_adder is None:
        reset_adder = gates[0][2]
        add(f"connect count_reset A {reset_adder}")
        add("connect count_reset Y eco_count_reset")
    add("")
    add(f"# partition {partition} counts only while LUMI_MASK[{partition}] is set")
    near = " ".join(gate[0] for gate in gates[:2])
    if partition in far_groups:
        # Gate the far partition beside the adder on the true mask, which
        # comes across the strip from the far group. Every NOR2 near the
        # adder is taken, so the gate is an AND2 of the reset and the mask.
        if partition in enable_groups:
            near = f"{enable_groups[partition]}_tie_low"
        add(f"cell count_enable_{partition} and2 near {near}")
        add(f"connect count_enable_{partition} A {reset_adder}")
        add(f"connect count_enable_{partition} B {mask_nets[partition]}")
    else:
        add(f"cell count_enable_{partition} nor2 near {near}")
        add(f"connect count_enable_{partition} A eco_count_reset")
        add(f"connect count_enable_{partition} B lumi_mask_{partition}.QN")
    add(f"net eco_count_enable_{partition}")
    add(f"connect count_enable_{partition} Y eco_count_enable_{partition}")
    for name, pin, reset_net, target in gates:
        if through_buffers(reset_net) != through_buffers(reset_adder):
            fail(f"{name} resets from {reset_net}")
        add(f"disconnect {name} {pin}")
        add(f"connect {name} {pin} eco_count_enable_{partition}")

header = Path(__file__).with_name("change_header.txt").read_text()
Path(args.out).write_text(header + "\n".join(lines) + "\n")
kinds = {}
for line in lines:
    if line.startswith("cell "):
        kind = line.split()[2]
        kinds[kind] = kinds.get(kind, 0) + 1
print(f"{PREFIX}: cells " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
print(f"{PREFIX}: wrote {args.out}")
