# Release 1.1: the functional ECO on release 1.0's database. Its RTL and
# bench are the patched copy that make eco-source writes, and its frozen
# exceptions are generated from the ECO stage's own lists.
include = ["signoff/jaipur_sfg.limits.toml", "signoff/jaipur_sfg_block.toml", "signoff/jaipur_sfg_eco_except.toml"]
design = "build/eco/design.json"

# The ECO's results, and release 1.0's as its start. A trial elsewhere is
# judged with -D eco=FOLDER -D release=FOLDER.
[vars]
eco = "build/eco/flow"
release = "build/flow"

[files]
synth = "$eco/results/asap7/jaipur_sfg/base/1_2_yosys.v"
odb = "$eco/results/asap7/jaipur_sfg/base/6_final.odb"
gds = "$eco/results/asap7/jaipur_sfg/base/6_final.gds"

# The ports, pins, outline, clock tree and placement of release 1.0 stay.
# The clock tree gains the 16 stage_parked registers, each on the leaf of a
# register beside it, and placement loses the gates that the sweep removed.
[frozen]
start = "$release/results/asap7/jaipur_sfg/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change's new registers join existing clock leaves, and the old cones' gates that drove nothing after the patch were removed"

# Size of the change, set from the stages' trials on run 10c's database. The
# layout stage added 3,129 cells (2,682 of the patch, the rest buffers of its
# slew, setup and hold repair), removed 2,284 gates, resized 122 kept cells
# in place (threshold swaps and sizes that fit their sites) and moved none.
# Its repair keeps a setup margin of 60 ps on global-route estimates, for
# the full route that follows, and so resizes kept cells on paths that the
# patch did not touch as well. The repair on the extracted wires of a full
# route added up to 37 cells and resized up to 41 in earlier trials. Every
# signal net is routed again, as in release 1.0's ECO round (79,948 signal
# nets in the third trial's layout stage), since the router does not see
# corner spacing against held wires.
[[goal]]
figure = "cells_added"
max = 3300

[[goal]]
figure = "cells_removed"
max = 2290

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 81000
