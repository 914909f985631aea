Tile run 16: placed size at every accepted window depth
=======================================================

The specification's size table held depths 10 to 12 only, and depth 10 was chosen from it (24,928 placed cells then).
With the step of about 1,300 cells a depth, depth 9 could land nearer the estimate of 24,000 placed cells. Each depth
from 8 to 12 was therefore synthesized and placed in a checkout of its own of commit 3e45b7e, with only
``WINDOW_DEPTH`` in ``rtl/bfp_pkg.sv`` changed, the flow as it was (outline at 45% growth), four router threads, and
``make tile-size`` (``scripts/layout_cells.tcl``) on the placed database. The tile bench's workload test ran on the
RTL of depths 8 and 9 (``signoff run --only bench``); depth 10's rate is that of every earlier sign-off run.

=====  ==================  =========  ============  ===================  =================
Depth  Cells at synthesis  Registers  Placed cells  Placed WNS at SS     Workload rate
=====  ==================  =========  ============  ===================  =================
8      14,885              4,624      21,970        +52.4 ps             1.00
9      16,224              4,841      23,565        +62.3 ps             1.00
10     17,232              5,059      25,048        +48.8 ps             1.00
11     18,726              5,278      26,287        +86.4 ps
12     19,062              5,498      27,246        +38.6 ps
=====  ==================  =========  ============  ===================  =================

Depth 10 now places 120 cells more than in the first table, which was taken before the later timing and grid changes.
Depth 9 is 1.8% below 24,000 and depth 10 4.4% above, so the window depth is 9. The rate holds there (1.00 tuples a
cycle against 0.9) and so does placed timing. The depth changed after the RTL freeze for this reason alone; both
levels were laid out again (run records tile_17 and top_12).
