# Citadel-PCC top floorplan

# The outline follows the partition's LEF. Eight partitions stand in one
# column with a channel between neighbours and one more at each end, where
# the ring and scan wires of partitions 0 and 7 turn east. A narrow row
# column west of the partitions holds the hit and ttc input buffers, and the
# east strip takes the rest of a 1:2.5 outline:
#   core height = 8 x partition height + 9 x channel
#   die height = core height + 2 x margin
#   die width = die height / 2.5, on the site grid
# With the partition at 211.302 x 86.4 um this gives 296.784 x 741.96 um and
# an east strip of about 77 um.
export PCC_PARTITION_CHANNEL = 5.4

# The port column is 3.24 um wide. Each hit input needs about two hold
# buffers once the tree is built, and at 1.08 um the legalizer found no room
# for them. With the hit inputs repaired 40 ps beyond their budget, 2.16 um
# filled at the clock tree and global route's repair failed to legalize
# (DPL-0036). At 4.32 um the partitions' west edge fell under the M7 VSS
# strap at x = 7.2 um, whose vias to the M6 straps ending there shorted 71
# hit-input wires. At 3.24 um the edge lies 0.8 um west of that strap.
export PCC_PORT_COLUMN = 3.24
PCC_CORE_MARGIN = 1.08
PCC_SITE_WIDTH = 0.054
PCC_PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PCC_PARTITION_LEF) 2>/dev/null)
PCC_OUTLINE := $(shell awk -v height=$(word 2,$(PCC_PARTITION_SIZE)) -v channel=$(PCC_PARTITION_CHANNEL) \
	-v margin=$(PCC_CORE_MARGIN) -v site=$(PCC_SITE_WIDTH) 'BEGIN { \
	die_height = 8 * height + 9 * channel + 2 * margin; \
	sites = int((die_height / 2.5 - 2 * margin) / site + 0.5); \
	printf "%.3f %.3f", sites * site + 2 * margin, die_height }')
export DIE_AREA = 0 0 $(PCC_OUTLINE)
export CORE_AREA = $(PCC_CORE_MARGIN) $(PCC_CORE_MARGIN) \
	$(shell awk -v width=$(word 1,$(PCC_OUTLINE)) -v height=$(word 2,$(PCC_OUTLINE)) -v margin=$(PCC_CORE_MARGIN) \
	'BEGIN { printf "%.3f %.3f", width - margin, height - margin }')

# The shared logic gathers in a box of about 2,000 um2, three times its cell
# area, 8 um clear of the partitions for their buffers. The hit output
# registers take a 10 um lane along the east edge, beside their pins.
export PCC_SHARED_OFFSET = 8
export PCC_SHARED_WIDTH = 50
export PCC_SHARED_HEIGHT = 40
export PCC_OUTPUT_LANE = 10

# hooks
# Every partition is placed by the hook, so the macro placer has nothing left
# to move and needs no halo.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(PCC_ROOT)/flow/top_partitions.tcl
export POST_FLOORPLAN_TCL = $(PCC_ROOT)/flow/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PCC_ROOT)/flow/top_pins.tcl
export PRE_TAPCELL_TCL = $(PCC_ROOT)/flow/top_rows.tcl
export POST_TAPCELL_TCL = $(PCC_ROOT)/flow/top_regions.tcl
export PDN_TCL = $(PCC_ROOT)/flow/top_pdn.tcl
