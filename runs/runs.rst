Runs of the flow
================

Each row is one run of the flow on the full design, with setup at the SS corner and
hold at the FF corner, timed with ideal clocks before the clock tree and propagated ones
after it. Slack and area are as the stage's report gives them, with OCV derates,
uncertainty, scan flops and clock gates in. Overflow is the global router's, and the
area includes the 18 macros (6,220 um\ :sup:`2`). Cells and flops are those of the
synthesised netlist.

===  =====  ======  ======  =========  ========  ========  =========  ========  =====  ==========  ============================================
run  LANES  cells   flops   stage      WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)  record
===  =====  ======  ======  =========  ========  ========  =========  ========  =====  ==========  ============================================
1    4      65,576  15,283  placement  -1,627    -9.7e6    -13.5      0         --     16,837      First placement of the full RTL
2    4      57,211  12,091  placement  +34.1     0         -14.1      0         --     15,154      First placement of the full RTL
3    3      55,007  11,859  placement  +7.3      0         -14.7      0         --     14,885      First placement of the full RTL
4    3      55,007  11,859  clock      +7.0      0         -41.0      0         --     16,293      Clock tree trial on the three-lane placement
5    3      55,007  11,859  clock      +10.8     0         +4.3       --        --     16,082      Clock tree with balanced leaves
5    3      55,007  11,859  global     +5.4      0         +2.7       0         --     --          Macro pins off the routing grid
6    3      55,007  11,859  clock      +18.4     0         +0.3       --        --     16,110      First routing of the full block
6    3      55,007  11,859  global     +4.8      0         +3.0       0         --     --          First routing of the full block
6    3      55,007  11,859  detailed   --        --        --         0         0      --          First routing of the full block
6    3      55,007  11,859  sign-off   +11.9     0         -6.7       --        0      16,030      Repair on the routed block (sign-off of run 6)
7    3      55,007  11,859  detailed   --        --        --         0         0      --          Repair on the routed block
7    3      55,007  11,859  sign-off   +17.0     0         +3.0       --        0      16,054      Repair on the routed block
8    3      55,007  11,859  clock      +18.4     0         +0.3       --        --     --          Flow run 8, stopped in repair (flow_run8.rst)
8    3      55,007  11,859  global     +4.6      0         +4.9       0         --     --          Flow run 8, stopped in repair (flow_run8.rst)
8    3      55,007  11,859  detailed   --        --        --         0         0      --          Flow run 8, stopped in repair (flow_run8.rst)
9    3      55,205  11,851  placement  -21.1     -216.7    -14.2      --        --     14,885      Register fix from an empty build (flow_run9.rst)
9    3      55,205  11,851  clock      +7.4      0         +0.1       --        --     16,107      Register fix from an empty build (flow_run9.rst)
9    3      55,205  11,851  global     +1.4      0         -0.2       0         --     --          Register fix from an empty build (flow_run9.rst)
9    3      55,205  11,851  detailed   --        --        --         0         0      --          Register fix from an empty build (flow_run9.rst)
9    3      55,205  11,851  sign-off   -0.1      -0.2      -3.5       --        0      --          Diagnostic, repair taken out (flow_run9.rst)
10   3      55,205  11,851  clock      +22.5     0         -0.7       --        --     16,212      Split clock leaves, from run 9's placement (flow_run10.rst)
10   3      55,205  11,851  global     +4.6      0         +2.1       0         --     --          Split clock leaves, from run 9's placement (flow_run10.rst)
10   3      55,205  11,851  detailed   +13.6     0         -2.7       0         0      --          Split clock leaves, from run 9's placement (flow_run10.rst)
10   3      55,205  11,851  sign-off   +15.5     0         +3.0       --        0      16,583      Diagnostic, slew repair taken out (flow_run10.rst)
11   3      55,205  11,851  placement  -21.1     -216.7    -14.2      --        --     14,885      Full flow from an empty build (flow_run11.rst)
11   3      55,205  11,851  clock      +22.5     0         -0.7       --        --     16,212      Full flow from an empty build (flow_run11.rst)
11   3      55,205  11,851  global     -1.0      -1.0      -2.7       0         --     --          Full flow from an empty build (flow_run11.rst)
11   3      55,205  11,851  detailed   +6.5      0         -12.7      0         0      --          Full flow from an empty build (flow_run11.rst)
11   3      55,205  11,851  repair     +10.1     0         +2.8       --        0      --          Full flow from an empty build (flow_run11.rst)
11   3      55,205  11,851  sign-off   +11.4     0         +2.8       --        0      16,783      Full flow from an empty build (flow_run11.rst)
12   3      55,205  11,851  placement  -21.1     -216.7    -14.2      --        --     --          Stopped at global route (flow_run12.rst)
12   3      55,205  11,851  clock      +12.3     0         -0.9       --        --     16,291      Stopped at global route (flow_run12.rst)
13   3      55,205  11,851  placement  -21.1     -216.7    -14.2      --        --     14,851      Clock pin buffer and scan enable tree (flow_run13.rst)
13   3      55,205  11,851  clock      +11.3     0         +0.4       --        --     16,293      Clock pin buffer and scan enable tree (flow_run13.rst)
13   3      55,205  11,851  global     -4.3      -5.5      +2.5       0         --     --          Clock pin buffer and scan enable tree (flow_run13.rst)
13   3      55,205  11,851  detailed   -10.5     --        +2.3       0         0      --          Clock pin buffer and scan enable tree (flow_run13.rst)
14   3      55,205  11,851  repair     +10.4     0         +2.3       --        0      --          One detailed route, both revisions signed off (flow_run14.rst)
14   3      55,205  11,851  sign-off   +10.4     0         +2.3       --        0      16,779      One detailed route, both revisions signed off (flow_run14.rst)
15   3      55,205  11,851  sign-off   +10.4     0         +2.3       --        0      16,779      V1 cuts mended, DRC over the whole die (flow_run15.rst)
16   3      55,205  11,851  placement  -21.1     -216.7    -14.2      --        --     14,851      Both revisions from an empty build (flow_run16.rst)
16   3      55,205  11,851  clock      +11.3     0         +0.4       --        --     16,293      Both revisions from an empty build (flow_run16.rst)
16   3      55,205  11,851  global     -17.1     -24.3     +10.5      0         --     --          Both revisions from an empty build (flow_run16.rst)
16   3      55,205  11,851  detailed   -34.5     --        +1.2       0         0      --          Both revisions from an empty build (flow_run16.rst)
16   3      55,205  11,851  repair     +11.7     0         +2.1       --        0      --          Both revisions from an empty build (flow_run16.rst)
16   3      55,205  11,851  sign-off   +11.7     0         +2.1       --        0      16,776      Both revisions from an empty build (flow_run16.rst)
17   3      55,205  11,851  placement  -21.1     -216.7    -14.2      --        --     14,851      Release 1.2 on another machine (flow_run17.rst)
17   3      55,205  11,851  clock      +11.3     0         +0.4       --        --     16,293      Release 1.2 on another machine (flow_run17.rst)
17   3      55,205  11,851  global     -4.3      -5.5      +2.5       0         --     --          Release 1.2 on another machine (flow_run17.rst)
17   3      55,205  11,851  detailed   -11.6     --        +2.7       0         0      --          Release 1.2 on another machine (flow_run17.rst)
17   3      55,205  11,851  repair     +11.5     0         +2.7       --        0      --          Release 1.2 on another machine (flow_run17.rst)
17   3      55,205  11,851  sign-off   +9.0      0         +2.7       --        0      16,779      Release 1.2 on another machine (flow_run17.rst)
18   3      55,205  11,851  global     -1.2      -1.2      +11.0      0         --     --          Hold margin from the measured spread (flow_run18.rst)
18   3      55,205  11,851  detailed   -0.02     --        +2.5       0         0      --          Hold margin from the measured spread (flow_run18.rst)
18   3      55,205  11,851  repair     +11.8     0         +2.5       --        0      --          Hold margin from the measured spread (flow_run18.rst)
18   3      55,205  11,851  sign-off   +11.8     0         +2.5       --        0      16,767      Hold margin from the measured spread (flow_run18.rst)
19   3      55,205  11,851  placement  -21.1     -216.7    -14.2      --        --     14,851      Release 1.3 from an empty build (flow_run19.rst)
19   3      55,205  11,851  clock      +11.3     0         +0.4       --        --     16,293      Release 1.3 from an empty build (flow_run19.rst)
19   3      55,205  11,851  global     -19.2     -24.3     +11.3      0         --     --          Release 1.3 from an empty build (flow_run19.rst)
19   3      55,205  11,851  detailed   -17.6     --        -0.2       0         0      --          Release 1.3 from an empty build (flow_run19.rst)
19   3      55,205  11,851  repair     +10.6     0         -7.4       --        0      --          Release 1.3 from an empty build (flow_run19.rst)
19   3      55,205  11,851  sign-off   +10.6     0         +2.4       --        0      16,773      Release 1.3 from an empty build (flow_run19.rst)
20   3      55,205  11,851  detailed   -17.6     --        -0.2       0         0      --          Extraction before constraints (flow_run20.rst)
20   3      55,205  11,851  repair     +10.6     0         +2.6       --        0      --          Extraction before constraints (flow_run20.rst)
20   3      55,205  11,851  sign-off   +10.6     0         +2.4       --        0      16,773      Extraction before constraints (flow_run20.rst)
21   3      55,214  11,851  placement  -21.1     -216.0    -14.3      --        --     14,850      Core reset change from an empty build (flow_run21.rst)
21   3      55,214  11,851  clock      +4.7      0         +0.6       --        --     16,320      Core reset change from an empty build (flow_run21.rst)
21   3      55,214  11,851  global     -10.8     -64.8     +0.5       0         --     --          Core reset change from an empty build (flow_run21.rst)
21   3      55,214  11,851  detailed   +1.9      --        -5.7       0         0      --          Core reset change from an empty build (flow_run21.rst)
21   3      55,214  11,851  repair     +15.7     0         +2.7       --        0      --          Core reset change from an empty build (flow_run21.rst)
21   3      55,214  11,851  sign-off   +15.7     0         +2.7       --        0      16,819      Core reset change from an empty build (flow_run21.rst)
22   3      55,214  11,851  sign-off   +15.7     0         +2.7       --        0      16,819      Via mend for M1 pads, on run 21's build (flow_run22.rst)
===  =====  ======  ======  =========  ========  ========  =========  ========  =====  ==========  ============================================

Run 16 is one ``make signoff RECORD=1`` from an empty build of a commit whose stages'
inputs are run 15's. Its placement mirrors one flip-flop otherwise than run 13's, so
every stage after it is its own; both revisions passed sign-off.

Run 17 is ``make signoff`` from an empty build of release 1.2's commit on another
machine, compared with run 16's record. Its stages to global route give run 13's
figures; both revisions passed sign-off, the record within tolerance.

Run 18 goes on from run 17's clock tree with the global-route stage's hold margin sized
from run 13's measured spread (no extra SRAM uncertainty). Its repair stage placed no
cell, and both revisions passed sign-off; its figures are the record.

Run 15 goes on from run 14's threshold swaps with the via-mend stage, which moved two V1
cuts that broke the deck's corner spacing; every sign-off figure is as in run 14.

Run 19's repair row gives the flow's hold after the swap stage, -7.4 ps on a port path
that sign-off reads at +2.4 ps: the flow's stages read the constraints before the
parasitics, so they set the port budgets against another register than sign-off does
(``flow_run19.rst``). Run 20 reads the parasitics first and gives +2.6 ps there.

Run 14 shares its stages up to the routed extraction with run 13 and goes on from there
with a repair stage that adds no cell, so the block has one detailed route. Its repair
row gives the threshold-swap stage's slack, and both revisions passed sign-off.

Run 11 is the first run from an empty build to reach the sign-off verdict, and it passed
(``SIGNOFF PASS``, ECO round 1 too). Its detailed row gives slack on the flow's extraction
of the first detailed route, and its repair row that of the threshold-swap stage, after
the repair stage's six cells and the second detailed route of every signal net.

Run 11's two final databases were signed off again once the outline goal (die area at
most 29,300 um2) had joined the limits: both passed, the goal at 29,263 um2
(``signoff_goal_run11.txt``).

Run 9's sign-off row is that of a diagnostic database with the repair stage's slew and
hold repair taken out, not the flow's result; run 10's is one with the repair stage's
slew repair taken out. Run 10's detailed row gives slack on the flow's extraction. Its placement slack is that of the paths
from ``test_mode`` to the gated scan outputs, which the stages after placement exclude
from setup, since ``test_mode`` is static.

ECO rounds of the 1.04 GHz revision have records of their own: ``eco_round1.rst``
(two trials on run 7's base, the second signed off at 0.962 ns but for the base's clock
slew and ``rtl``); round 1 over run 11 (75 threshold swaps, signed off at 0.962 ns) is in
``flow_run11.rst``. The causes of the ``rtl`` check's failure are in ``rtl_check.rst``.

Hold before the clock tree is no figure of merit. Sign-off rows give setup at SS and the
worst hold at any corner, from sign-off's own extraction; their DRC column is sign-off's
count of violations outside the 18 rules that stock blocks break too.

Run 21's repair row follows the repair stage's three hold buffers and its second detailed
route of every signal net, and its sign-off area is the flow's final report's.

The global-route estimate is compared with the routed extraction, endpoint by endpoint, in
``hold_correlation_run13.rst`` and ``hold_correlation_run18.rst``; ``hold_margin_probe.rst``
gives what the stage's hold margin costs, and ``clock_estimate_probe.rst`` a correction
of the clock nets' estimate that was tried and not taken into the flow.

Run 22 is ``make signoff RECORD=1`` on run 21's build after the via mend was extended to
M1 landing pads: the mend and every stage after it ran again, the stages before it are
run 21's, and its figures are run 21's (``flow_run22.rst``).
