# Group partition sign-off, revision B
# Run it inside the revision B source tree that make builds
# (build/revision_b/src), where rtl/ and tb/ carry the arbiter patch and
# build/ leads to revision B's build root. Revision A's build root lies two
# folders up.
include = "signoff/upw_group.toml"

[frozen]
start = "../../upw_group/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_arbiter/held_run\\[0\\]", "u_arbiter/held_run\\[1\\]", "u_arbiter/skid_high"]
reason = "the revised arbiter's three flops are new sinks on an existing clock leaf, as the ECO requires; placement stays out of keep, because the ECO may move up to 300 existing cells, which the goal below bounds"

[[goal]]
figure = "cells_moved"
max = 300
