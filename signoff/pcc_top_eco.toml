# Citadel-PCC top, luminosity mask in metal

# The top's limits, and its settings as eco/signoff_shared.py copies them
# from signoff/pcc_top.toml (make eco-signoff-config). Only the design, the
# files and the frozen layout differ from the top's own sign-off.
include = ["signoff/pcc_top.limits.toml", "signoff/pcc_top_eco_shared.toml"]

# The patched copy of the RTL, bench and cases, with the description that
# make eco-source writes beside it
design = "build/eco/source/designs/pcc_top.json"

# The top's ECO variant. A trial of the logic checks before it is routed
# points eco_results at a folder that holds a linked 6_final.odb instead.
[vars]
eco_results = "build/flow/results/asap7/pcc_top/lumi_mask"

# Resynthesis of the patched RTL (make eco-synth), and the ECO's layout
[files]
synth = "build/flow/results/asap7/pcc_top/lumi_mask_synth/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

# The change is routed on M2 to M4, and a net that it only joins keeps its
# base wiring, so V4 and every layer above it are held.
[frozen]
start = "build/flow/results/asap7/pcc_top/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "LUMI_MASK is added to the routed release top in metal alone. Its logic uses spare cells where they stand and its connections are routed on M2 to M4, so the grid, the clock delivery, every wire from M5 up and the vias from M4 up must stay as they were"
