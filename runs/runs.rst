..
   ===========================================================================
   runs.rst -- table of implementation runs
   ===========================================================================

#########
Run table
#########

Every run that decided something is listed below, with the stage it reached.
Timing is at the slow corner with 5% derates and 0.25 ns setup uncertainty,
ideal clocks before the tree. Hold is the worst hold slack at the same
corner. Area is the standard-cell area without macros. A dash marks a figure
that the stage does not give.

=====  ========  =========  ==========  ========  ========  =========  =====  ===========
run    level     stage      commit      WNS (ns)  TNS (ns)  hold (ns)  DRC    area (um2)
=====  ========  =========  ==========  ========  ========  =========  =====  ===========
R01    both      synthesis  6fa785d     --        --        --         --     288,000 /
                                                                               399,000
R02a   dbf_pair  placement  6fa785d     -4.34     -386.13   -0.52      --     322,762
R02b   dbf_pair  placement  0ebc301     -0.14     -0.74     -0.53      --     338,396
R03a   dbf_top   placement  0ebc301     -2.31     -25.76    -1.46      --     486,651
R03b   dbf_top   placement  002c701     0.00      0.00      -1.46      --     486,785
R06    dbf_pair  tree       688e542     +0.057    0.00      +0.050     --     368,964
R07a   dbf_pair  glob. rt.  871ce9b     +0.013    0.00      +0.050     0 ov.  370,954
R07b   dbf_pair  det. rt.   2193e1b     -1.217    -11.01    -0.051     0      372,416
R07    dbf_pair  sign-off   09943a8     +0.400    0.00      +0.050     0      374,062
R08a   dbf_top   tree       09943a8     -0.045    -0.06     +0.050     --     --
R08b   dbf_top   glob. rt.  538a34d     -0.304    -4.99     -0.160     0 ov.  --
R08c   dbf_top   det. rt.   538a34d     --        --        --         741    --
R09a   dbf_top   det. rt.   f84261d     --        --        --         6-54   --
R09b   dbf_top   glob. rt.  1741d2e     -0.273    -4.60     -0.106     0 ov.  --
R09c   dbf_top   glob. rt.  1741d2e     -1.812    -125.26   -0.151     0 ov.  --
R09d   dbf_pair  ECO        9d44a1a     +0.370    0.00      +0.053     0      --
R09    dbf_pair  sign-off   9d44a1a     +0.370    0.00      +0.055     0      374,957
R09    dbf_top   sign-off   8e88a8d     -6.073    --        -0.166     0      567,000
R10b   dbf_pair  sign-off   ddecd5a     +0.236    0.00      +0.040     0      380,670
R10    dbf_top   det. rt.   03e29c5     -1.156    -69.07    -0.105     0      574,929
R11    dbf_top   ECO 1      b6c8f1f     -1.260    -46.52    -0.095     0      590,186
R11a   dbf_top   glob. rt.  b6c8f1f     -1.453    -53.10    -0.145     --     --
R11    dbf_top   ECO 2      b6c8f1f     -1.226    -30.29    +0.008     1      593,066
R11    dbf_pair  sign-off   ddecd5a     +0.236    --        +0.040     0      380,670
R11    dbf_top   sign-off   b6c8f1f     -1.226    --        -0.075     4      593,066
R12a   dbf_top   det. rt.   b78e328     -1.450    -48.24    +0.010     0      --
R12b   dbf_top   glob. rt.  b33d967     -30.439   -2311.44  -3.923     0 ov.  --
R12    dbf_pair  ECO 3      033f957     +0.214    0.00      -0.009     0      380,449
R12    dbf_pair  hold       a3a1594     +0.214    0.00      +0.052     0      --
R12    dbf_pair  sign-off   a3a1594     +0.214    --        +0.052     0      380,460
R12    dbf_top   glob. rt.  a3a1594     -0.783    -22.70    +0.050     0 ov.  --
R13e   dbf_top   ECO 1      206b421     -0.335    -5.15     -0.098     0      --
R13    dbf_top   hold       eee9143     -0.471    -10.28    +0.033     0      --
R13    dbf_top   sign-off   eee9143     -0.520    --        +0.033     0      585,950
R12    dbf_top   det. rt.   a3a1594     -0.613    -15.77    -0.005     0      577,415
R12    dbf_top   ECO 1      a3a1594     --        --        --         4-32   --
R12    dbf_top   hold       145f341     -0.559    -13.74    +0.030     0      --
R14a   dbf_top   tree       5b78453     +0.023    0.00      +0.050     --     --
R14a   dbf_top   glob. rt.  5b78453     -0.203    -0.52     +0.027     0 ov.  --
R14a   dbf_top   ECO 1      5b78453     -0.839    -4.87     -0.153     0      --
R14b   dbf_top   ECO 1      00f94c4     -0.524    -2.69     -0.129     0      --
R14c   dbf_top   ECO 1      7927133     -0.037    -0.04     -0.232     2      --
R14c   dbf_top   hold       7927133     -0.037    -0.04     +0.030     0      --
R14e   dbf_top   ECO 1      c4442eb     -0.250    -0.75     -0.163     0      --
R14    dbf_pair  sign-off   00f94c4     +0.214    --        +0.052     0      380,463
R14    dbf_top   sign-off   00f94c4     -0.489    --        +0.031     2      593,909
R15a   dbf_top   ECO 1      --          -0.190    --        -0.196     0      --
R15c   dbf_top   antenna    --          -0.224    -0.67     -0.065     0      --
R16    dbf_top   ECO 1      1f83844     +0.072    0.00      -0.193     0      --
R16    dbf_top   hold       1f83844     -0.189    -0.39     +0.026     0      --
R16    dbf_top   antenna    1f83844     -0.188    -0.37     +0.002     1      --
R16    dbf_pair  sign-off   1f83844     +0.214    --        +0.052     0      380,463
R16    dbf_top   sign-off   1f83844     -0.074    --        +0.002     0      593,849
R17    dbf_top   fix        5b00cff     +0.350    0.00      +0.002     1      --
R17    dbf_pair  sign-off   5b00cff     +0.214    --        +0.052     0      380,463
R17    dbf_top   sign-off   5b00cff     +0.358    --        +0.002     0      593,913
R18    dbf_pair  sign-off   af7f187     +0.214    --        +0.052     0      380,463
R18    dbf_top   sign-off   af7f187     +0.358    --        +0.002     0      593,913
R18a   dbf_top   antenna    --          -0.177    -0.33     +0.031     1      --
R19    dbf_top   tree       22d54b9     +0.051    0.00      +0.050     --     --
R19    dbf_top   fix        22d54b9     -0.009    -0.03     -0.026     0      --
R19b   dbf_top   antenna    818a7af     -0.000    -0.00     +0.031     0      --
R19b   dbf_top   sign-off   818a7af     -0.000    --        +0.013     0      588,813
R19c   dbf_top   fix        --          +0.195    0.00      -0.026     0      --
R21    dbf_pair  sign-off   c14e32a     +0.214    --        +0.052     0      380,463
R21    dbf_top   hold 2     c14e32a     -0.000    -0.00     +0.031     0      --
R22    dbf_top   fix        1f570bf     +0.195    0.00      -0.026     0      --
R22    dbf_top   sign-off   1f570bf     +0.195    --        +0.013     0      588,860
R23    dbf_pair  ECO 1      fe848a6     -0.440    -1.56     -0.104     0      --
R23    dbf_pair  hold       fe848a6     +0.248    0.00      +0.050     0      --
R23    dbf_pair  sign-off   a04f3f3     +0.248    --        +0.050     0      380,550
R23    dbf_top   det. rt.   caefbb1     +0.231    0.00      -0.002     0      --
R23    dbf_top   ECO 1      caefbb1     +0.260    0.00      -0.040     0      --
R23    dbf_top   hold       caefbb1     +0.260    0.00      +0.012     0      --
R23    dbf_top   antenna    caefbb1     --        --        --         1      --
R25t   dbf_top   antenna    e33fdfc     +0.279    0.00      -0.027     0      --
R25    dbf_top   antenna    e33fdfc     +0.279    0.00      -0.027     0      --
R25    dbf_top   sign-off   e33fdfc     --        --        -0.062     --     --
R25b   dbf_top   antenna    7352d45     +0.279    0.00      +0.033     0      --
R25b   dbf_pair  sign-off   7352d45     +0.248    --        +0.050     0      380,550
R25b   dbf_top   sign-off   7352d45     +0.279    --        +0.033     0      589,110
R26    dbf_pair  sign-off   a07b392     +0.248    --        +0.050     0      380,550
R26    dbf_top   sign-off   a07b392     +0.279    --        +0.033     0      589,110
R28    dbf_top   antenna    85e7eec     +0.073    0.00      +0.033     0      --
R28    dbf_top   sign-off   85e7eec     +0.117    --        +0.027     0      589,265
R29    dbf_pair  sign-off   e78dbd9     +0.248    --        +0.050     0      380,550
R29    dbf_top   sign-off   e78dbd9     +0.117    --        +0.027     0      589,265
R31    dbf_top   glob. rt.  26869b8     -0.462    -13.37    +0.050     0 ov.  --
R32    dbf_top   glob. rt.  60e2688     -0.243    -3.22     +0.050     0 ov.  --
R32    dbf_pair  sign-off   60e2688     +0.164    --        +0.043     0      379,645
R32    dbf_top   sign-off   60e2688     +0.193    --        +0.027     0      595,414
R33    dbf_top   glob. rt.  9f278e4     -0.455    -8.38     +0.051     0 ov.  --
R34    dbf_top   glob. rt.  1b1bfc8     -0.055    -0.27     +0.017     0 ov.  --
R35    dbf_top   glob. rt.  cc28623     -0.422    -6.81     +0.023     0 ov.  --
R35    dbf_top   sign-off   cc28623     +0.083    --        +0.031     0      597,430
R36    dbf_top   sign-off   d109add     +0.085    --        +0.032     0      597,320
R38    dbf_top   glob. rt.  12831be     -0.265    -1.50     -0.014     0 ov.  --
R38    dbf_top   sign-off   12831be     +0.017    --        +0.021     0      597,317
R41b   dbf_pair  hold ECO   493bfbb     +0.215    0.00      +0.052     0      --
R41r   dbf_pair  sign-off   493bfbb     +0.215    --        +0.028     0      386,140
R41b   dbf_top   glob. rt.  493bfbb     -0.328    -2.45     +0.051     0 ov.  --
R44    dbf_pair  hold ECO   fc64ef2     +0.223    0.00      +0.047     0      --
R44r   dbf_pair  sign-off   fc64ef2     +0.223    --        +0.029     0      386,820
R44    dbf_top   glob. rt.  0ea78ea     -0.190    -0.34     +0.029     0 ov.  --
R44    dbf_top   last ant.  b93f00f     +0.048    0.00      +0.031     0      --
R44e   dbf_top   sign-off   b93f00f     +0.089    --        +0.031     0      608,100
=====  ========  =========  ==========  ========  ========  =========  =====  ===========

Hold in R06 and later is the worst of the slow and fast corners. From R07
on, routed figures are at maximum RC for setup and minimum RC for hold, and
R07 is the sign-off run's own figure. R07a counts global-route overflows
(ov.) where the other rows count router violations. R07b is the route
stage's nominal extraction before the ECO rounds. The first global route of the partition gave 1,176 overflows (R06). The records are
r01_first_synthesis.rst, r02_partition_placement.rst and
r03_top_placement.rst, r04_mutants.rst gives the mutant check of the
bench, and r05_power_estimate.rst the first power estimate, r06_partition_clock_tree.rst the partition's first tree, and
r07_partition_route.rst the partition's routing, ECO rounds and sign-off
run, r08_top_route.rst the top's tree and routing runs (R08c is the
detailed route after antenna repair, stopped unconverged). r09_closure.rst gives R09: the bench's start state, the partition's
electrical and clock-leaf repair, the top's routing to GDS and both sign-off
runs (R09a is the stopped detailed route of R08c's flow, R09b is a global route after
two repair passes, R09c one before repair, R09d the partition's flow
extraction after its ECO rounds; the top's R09 row is its sign-off run
before its ECO rounds, worst of all modes). The layout pictures are
dbf_pair_place.png, dbf_top_place.png, dbf_pair_route.png and
dbf_top_route.png. r10_second_pass.rst gives R10 and R11: the synthesis
and scan-enable changes, the partition's R10b and its sign-off run, the
top's route stage (R10, flow extraction at maximum and minimum RC), its
ECO rounds (R11, flow extraction; R11a is a second round routed whole and
stopped at its global route, hold there at the fast corner), and both
sign-off runs of R11 (the top's row is worst of all modes, DRC there counts
the router checker's markers). The pictures are now those of R10's
placement and R11's routed databases. r12_closure.rst gives R12: the
full-load power and IR studies, the grid variants, the engine bands, the
layer RC fit, the hold stage and both levels' runs. R12a is the first top
with engine bands, routed with the platform's layer RC (its figure is the
first ECO probe's extraction). R12b is the top with full rail stacks under
8.8 um straps, stopped in its route-stage repair. The top's R12 ECO round 1
was stopped after 26 detailed-route iterations between 4 and 32 violations,
and its hold stage ran on the route stage's database. r13_closure.rst gives
R13: the top's ECO round routed whole from a fresh global route (R13e, its
hold figure at the fast corner), the stopped routing and antenna variants
R13a to R13d, R13f and R13g, the shift-mode and func-mode hold stages (the
R13 hold row, func mode) and the top's sign-off run, worst of all modes;
its hold figure is the worst of all modes and corners. The routed top
picture is now that of R13.
r14_release.rst gives R14: the top from synthesis with the restructured
stream input (R14a, run stage by stage at six threads on the partition of
R12), its ECO round with delay cells barred from repair (R14b, which the
release run's ECO round equals) and with no hold repair (R14c, the flow
after the release, with its two hold stages; its ECO row counts the
router's leftover shorts), R14e (the ``scan_mode`` tree) and the release run R14 (``make signoff`` from
a clean checkout; both sign-off runs with the release bars, the top's DRC
column counting its two shorts). The routed top picture is now that of
R14.
r16_release.rst gives R15, R16 and R17: the antenna experiments on R14's
databases (R15a, a fresh route of the whole level after diodes, on R14c's
ECO round; R15c, the antenna stage on R14e's shift-mode hold stage; their
commit is a dash, since they ran with scripts later folded into the flow),
the release run R16 from a clean checkout, and R17, R16's build continued
at the fix stage's commit. R16's antenna row and R17's fix row count the
router's report (one Metal5 short each, which the sign-off runs did not
find). The routed pictures are now those of R17.
r18_release.rst gives R18, ``make signoff`` from a clean checkout of
commit af7f187, whose figures and databases repeat R17's, and R18a, a
buffer at each partition clock pin, whose row is its first antenna stage
(flow extraction; DRC counts the router's report, one short); its second antenna stage stopped with 5 router
markers, and the change was not merged. The routed pictures are those of
R17, which R18 repeats.
r21_release.rst gives R19, a ``sg13g2_buf_16`` at each partition clock
pin put in before the top's tree (its tree row is the tree stage's
repaired figure, placement parasitics; its fix row the fix stage), R19b
with a last hold stage after the fix stage (its antenna row is the last
stage, flow extraction; its sign-off row the sign-off run without the
release bars, worst of all modes, -0.000377 ns), R19c (a trial of the
fix stage's buffering of slow gates on R19's second antenna stage, under
another stage name; its commit is a dash), the release run R21 from a
clean checkout (its hold 2 row is the top's last hold stage, after which
the run was stopped) and R22, R21's build continued at commit 1f570bf
from the top's fix stage (its sign-off row is the run with the release
bars, worst of all modes). The routed top picture is now that of R22.
r22_power_windows.rst gives the workload power of R22's routed netlists
over sustained partial-load and idle windows as long as the full-load
window, slot by slot (no row, since no stage ran).
r23_views.rst gives R23: the partition redone from its first ECO round with
swapped pins routed again (its ECO 1 and hold rows, flow extraction) and its
sign-off run with ``--record``; the partition views written from its own
timing, and the top built against them (detailed route, ECO round and
hold stage, flow extraction). Its antenna row is the first antenna
stage's detailed route, which ended on one TopMetal1 short after 64
iterations; R23 was stopped in that stage's repair passes. R23v, the views
with one property undone at a time, has no row. r23_mutants.rst gives the
partition's mutant survivors read against the RTL.
r25_top_routes.rst gives R25t, the top's first antenna stage on R23's
hold-stage database with TopMetal1 obstructions beside the straps for its
global route (flow extraction after the stage), R25, R23's build continued
at commit e33fdfc (its antenna row is the first antenna stage; its
sign-off row the run with ``--record``, stopped in drc, whose one failing
item was shift-mode hold at the fast corner) and R25b, R25's build
continued at commit 7352d45 with a shift-mode hold stage (its antenna row
is the last stage; its sign-off rows the partition's run on its new GDS
and the top's run with ``--record``; runs/r25b_checks.txt). R25c, ``make
signoff`` in R25b's built tree, has no row of its own: its figures are
R25b's (runs/r25c_make_signoff.txt). The routed top picture is now that
of R25b.
r27_view_data_slew.rst gives R27, which ran no stage and has no row: the
view check timing each partition copy with the data slews that the top
gives its inputs, R25b's views failing it (0.513 ns optimistic at the slow
corner), views over the data slew written on R25b's partition database
passing it (0.002 ns), and the cause of the top's clock-pin slew rise
(coupling to a net that the first antenna stage routed again).
r26_clean_runs.rst gives R26, ``make signoff`` from a clean checkout of
commit a07b392 (its sign-off rows are the runs with the release bars, all
14 steps passed, R25b's databases byte for byte), and R28, the same from
commit 85e7eec with the views over the data slew (its antenna row is the
top's last stage, flow extraction; its sign-off row the run with the
release bars, which failed only ``record``; its partition repeats R26's).
R28r, the top's ``--record`` run on R28's build, gave the same figures as
R28's own sign-off run and has no row. The routed top picture is now that
of R28.
r29_release13.rst gives R29, release 1.3: ``make signoff`` from a clean
checkout of commit e78dbd9, all 14 steps passed, with R28's databases
byte for byte (its sign-off rows are the runs with the release bars).
The routed pictures of both levels are R29's.
r32_sample_path.rst gives R30 to R32, the layout of the sample path and
BIST status mends: R30 stopped after the partition's views and R31 in the
top's route stage (its global-route row, with the stream input on the
worst paths), and R32, ``make signoff`` from a clean checkout of commit
60e2688 on R30's partition, whose partition row is R30's database. Its
sign-off rows are the runs with the release bars; the top's failed only
``sdc`` (bist mode) and ``record``, which R32s, on the same databases,
passed. The routed pictures of both levels are now R32's.
r36_instant_marks.rst gives R33 to R36, the top laid out again for the
stream input's instant marks on copies of R32s's partition: R33 and R34
stopped in the top's ECO rounds when the bench failed a test on their RTL
(their rows are the route stage's second global route), and R35, whose
sign-off row is the top's run of R35s with the release bars, which failed
``clocks`` (one clock pin at 197.35 ps) and ``record``. R36 ran the top's
fix stage and the stages after it again with a new clock-leaf rule; its
sign-off row is the top's run of R36s (``make signoff`` at commit
0f7a64f in R36's build, all 14 steps passed, both levels SIGNOFF PASS
with the release bars). The partition's row stays R32's, whose database
R36s signed off again with the same figures. R37, ``make signoff`` from
a clean clone of commit 0f7a64f with an empty build, gave R36's
databases byte for byte and both sign-off runs R36s's figures; it has no
row of its own and was stopped after its sign-off runs. The routed top
picture is now R36's.
r38_join_marks.rst gives R38, the top laid out again from commit 12831be
(an enabled pair waits for an instant that the source begins after the
change) on a copy of R36's build, so on R32's partition. Its global-route
row is the route stage's second pass, and its sign-off row the top's run
of R38s (``make signoff`` in R38's build), whose figures R38e (a
``--record`` run of the top's figure checks) gave first. The routed top
picture is now R38's.
r41_antenna_diodes.rst gives R41, the partition and top laid out again
with a diode at each pin that check_antennas cannot see and the top's
rings 5 um apart. R41b's partition row is its last layout stage (the
hold ECO) and its sign-off row R41r, a ``--record`` run that failed
because the netlist's diode names begin with a digit; its top row is the
route stage's second global-route pass, and its top stopped at the func
hold stage (GRT-0232). No picture was taken from R41.
r44_first_sample.rst gives R44, both levels laid out from an empty build
folder with the stream input's rule for the first sample after RUN, the
antenna diodes and the 5 um rings, with a new fix and antenna stage in the
partition's flow and a new skew stage in the top's. The partition's rows
are its hold stage and R44r (a ``--record`` run that passed); the top's
are the route stage's second global-route pass, its last antenna stage
and R44e (a ``--record`` run of the top's figure checks, all passed).
The routed pictures of both levels are now R44's.
