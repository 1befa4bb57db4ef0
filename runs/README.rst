GimbalRing-SSW Runs
===================

Every run of the flow that decided something is listed in the following table,
with a record of its own. Timing is setup at ss_100C_1v60 with 5% OCV and the
specification's uncertainty, from the flow's own reports: placement parasitics
before the clock tree, extracted parasitics after routing. Area is standard
cells without taps, fill and macros.

===  =========================  ==============  ========  ========  =========  ===========  ===  ==========
Run  Change                     Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  GR overflow  DRC  Area (um2)
===  =========================  ==============  ========  ========  =========  ===========  ===  ==========
r01  first full RTL, depth 16   placement       +0.747    0.000     +0.21      not run      --   766,702
r02  ``DESKEW_DEPTH`` 8         placement       +0.78     0.000     +0.22      not run      --   745,718
r03  scan, trees, global route  global route    +0.011    0.000     -0.870     0            --   not read
r04  balanced trees, routing    detailed route  -0.013    -0.013    -0.024     80           0    806,114
r05  sign-off of r04 layout     sign-off        -10.446   -2241     -0.036     80           0    806,114
r06  detour diagnosis           global route    --        --        --         80           --   --
r07  density 0.38, clean build  sign-off        -7.350    -2343     -1.319     25           0    817,421
r08  critical nets first        detailed route  -6.402    -1735     -1.100     24           0    not read
r09  bands as regions           placement       --        --        --         not run      --   --
r10  macro row on south edge    global route    --        --        --         0            --   --
r11  release, clean build       sign-off        -2.846    -343.8    -0.046     15           0    809,703
r12  fitted RC, tree trials     clock tree      -0.625    -3.2      --         not run      --   --
r13  fitted RC, rebuilt tree    sign-off        +0.294    0.000     +0.055     0            0    825,270
r14  leaf buffers, antennas     sign-off        -0.324    -0.324    -0.060     0            0    873,929
r15  ECO in both modes          sign-off        +0.331    0.000     +0.097     0            0    876,586
r16  core_clk tree by budget    clock tree      -0.166    -1.166    -1.798     not run      --   --
r17  units into their boxes     placement       --        --        --         not run      --   --
r18  release 1.1, tree budget   sign-off        -3.133    -3.133    +0.093     0            0    925,347
r19  axi_clk hold, scan paths   clock tree      +0.593    0.000     --         not run      --   --
r20  core_clk tree balanced     clock tree      -0.034    -0.092    +0.101     not run      --   --
r21  SCE tree, one commit       sign-off        -2.208    -3.169    +0.095     not read     0    886,329
r22  units held by anchors      global place    --        --        --         not run      --   --
r23  ECO parasitics source      stopped         +0.258    0.000     --         0            0    --
r24  release 1.2, antennas      sign-off        +0.231    0.000     +0.089     0            0    886,175
r25  ECO on changed nets only   sign-off        +0.216    0.000     -0.068     0            --   --
r26  r25 with trunk rerouted    sign-off part   +0.219    0.000     +0.099     0            --   --
r27  release 1.3, empty build   sign-off        +0.219    0.000     +0.099     0            0    885,644
r28  mended RTL, release 1.4    sign-off        +0.178    0.000     +0.086     0            0    897,894
r29  clock ECO, release 1.5     sign-off        +0.177    0.000     +0.070     0            0    897,894
===  =========================  ==============  ========  ========  =========  ===========  ===  ==========

The records are ``r01_first_placement.rst``, ``r02_depth8_placement.rst``,
``r03_clock_tree_global_route.rst``, ``r04_balanced_trees_routing.rst``,
``r05_first_signoff.rst``, ``r06_detour_diagnosis.rst``,
``r07_clean_signoff.rst``, ``r08_critical_nets_trial.rst``,
``r09_bands_trial.rst``, ``r10_south_row_trials.rst``,
``r11_release_signoff.rst``, ``r12_fitted_rc_trials.rst``,
``r13_clean_signoff.rst``, ``r14_clean_signoff.rst``,
``r15_eco_signoff.rst``, ``r16_core_clock_trunk_trials.rst``,
``r17_unit_placement_trials.rst``, ``r18_release_signoff.rst``,
``r19_axi_hold_trials.rst``,
``r20_clock_balance_trials.rst``, ``r21_full_signoff.rst``,
``r22_unit_anchor_trials.rst``, ``r23_eco_trials.rst``,
``r24_release_signoff.rst``, ``r25_incremental_eco.rst``,
``r27_empty_build_signoff.rst``, ``r28_mended_rtl_layout.rst`` and
``r29_clock_eco_layout.rst``. The r16
figures are the clock-tree stage's own two-corner table, whose axi_clk hold
at ff is distorted by the generated clock (see its record). The r04 timing
is that of the global-route repair, and its DRC column is the detailed router's own marker count. The r05 figures
come from the sign-off command, with its own extraction, at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, and its DRC column from the kit's deck. r06
repeated r04's global routing for analysis only. The r07 figures come from the
sign-off command as for r05; its hold column is the worst of both modes
(shift, ss_100C_1v60), and its TNS the sum over the failing setup endpoints at
ss. r08 is a trial of the route stage on r07's clock-tree database, with the
flow's own report on extracted parasitics (core_clk at ss for setup, axi_clk
at ff for hold); its change is not in the flow. r09 stopped in legalization
(DPL-0017) and left no database; its patch is kept beside its record.

``lane_frequency.rst`` records the hand-off's testbench run with every lane
clock at its own frequency, on the RTL and on the final netlists of r07 and
r11. It is a run
of the testbench, not of the flow, so it has no row in the table.

r10 is the set of trials of the new floorplan up to global route, without
repair at global route, so its timing columns are empty; the clock-tree trial's
figures on placement parasitics are in its record. The r11 figures come from
the sign-off command as for r07, with hold the worst of both modes
(ff_n40C_1v95) and TNS the sum over the failing setup endpoints at ss. Its
overflow column is the global router's (15 gcells at the 512x32 macros' top
edge, which the detailed router routed with no marker).

r12 is the set of trials on r11's databases with the wire RC fitted to its
extraction, and a run from a fresh clone that stopped in the clock-tree stage
(signal 11 in repair). Its timing columns are those of its placement, on
placement parasitics with the fitted RC.

The r13 figures come from the sign-off command as for r11, with hold the
worst of both modes (ff_n40C_1v95); its route stage was started twice and its
sign-off run twice (record, section 3).

The r14 figures come from the sign-off command as for r13, with hold the
worst of both modes (shift, ff_n40C_1v95). It ran once from an empty build
folder. Its record also holds the tree and antenna trials on r13's databases
that led to it.

The r15 figures come from the sign-off command as for r14, with hold the
worst of both modes (func and shift, ff_n40C_1v95). Its stages up to routing ran in a fresh
clone of commit 7c395bf with an empty build folder; the clone was then moved
on to commit f922689, whose changes leave the inputs of those stages as they
were, and ``make signoff SIGNOFF_FLAGS=--record`` ran the ECO, fill and the
sign-off (record, section 2). Its record also holds the ECO trials on r14's
routed database that led to it.

r20 is the set of trials of the tree stage alone on r18's scan database. Its
figures are the stage's own two-corner table after repair, core_clk setup
at ss and core_clk hold, since hold into axi_clk is left to single-corner
timing (run r19).

The r21 figures come from the sign-off command as for r15, with hold the
worst of both modes and TNS the sum over the failing setup endpoints at ss.
It ran once from an empty build folder in a fresh clone, in one invocation
on one commit. Its build folder was lost with its machine before the global
router's overflow was read, so that column says so.

r22 is the set of global-placement trials of anchored unit seeds on r18's
power-grid database, wirelength-driven and unlegalized, so its timing columns
are empty; its script is kept beside its record and is not in the flow.

r23 is a full run stopped in the sign-off command after its placement
check, with no verdict; the checks that ended passed except antenna (one
net). Its figures are the route stage's own, setup at ss on
extracted parasitics and the detailed router's marker count; hold was not
read in the way of the other rows and its area was not read. Its record
holds the ECO's functional-mode repair with and without the parasitics
source, judged on global-route parasitics of the same database, and the
routed layout as ``r23_route.png``.

The r24 figures come from the sign-off command as for r21, with hold the
worst of both modes (shift, ff_n40C_1v95). It ran in one invocation on one
commit in a fresh clone, but its build folder began with r23's outputs of
the stages up to routing, which make found unchanged by their input hashes,
so its overflow column is r23's global router's. Its record holds the
hand-off, the lane-frequency run on its final netlist and the layout
picture (``layout.png``).

r25 is a trial of the ECO that routes only the nets without wires, on r24's
stage outputs up to routing (reused by their input hashes, so its overflow
column is r23's). Its setup figure is the ECO's own report at ss on
extracted parasitics, and its hold figure the sign-off's at ff_n40C_1v95,
which failed together with the parasitics check (228 clock nets with part
of their wire missing). The change was reverted, and its area and DRC were
not read. r26 adds the clock trunk's nets to the nets routed again, on the
same stage outputs. Its figures come from the sign-off command's
parasitics, slack, electrical, antenna and routing checks alone, setup at
ss and hold the worst of both modes (shift, ff_n40C_1v95); drc, lvs and the
other checks did not run on it.

The r27 figures come from the sign-off command as for r24, with hold the
worst of both modes (shift, ff_n40C_1v95). It ran once from an empty build
folder in a fresh clone, in one invocation on one commit, and its overflow
column is its own global router's. Its stages up to routing repeat r23's
files, and its ECO repeats r26's, so its layout is r26's. Its record holds
the hand-off, the lane-frequency run on its final netlist and the layout
picture (``layout.png``).

The r28 figures come from the sign-off command as for r27, with hold the
worst of both modes (+0.086 ns at ff_n40C_1v95, the same path in both). It
ran once from an empty build folder in a fresh clone of the mended RTL, in
one invocation on one commit. Its record holds the hand-off, the
lane-frequency run on its final netlist, the core_clk tree that the own
clock check fails at ss, and the layout picture (``layout.png``).

The r29 figures come from the sign-off command as for r28, with hold the
worst of both modes (+0.070 ns at ff_n40C_1v95, the same path in both).
Its stages up to routing are r28's files, reused by hash, its ECO repeats
r28's ``eco.odb`` byte for byte, and its overflow column is r28's global
router's. Its record holds the clock ECO, the hand-off, the
lane-frequency run on its final netlist and the layout picture
(``layout.png``).
