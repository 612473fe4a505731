Wire table, estimates and stage margins
=======================================

We set the layer RC table and the stage margins from the routed layout of
commit 1b00f19 (the layout of the first whole sign-off), and checked the
result on the next full run. All slack here is setup slack at the slow corner
in ``func``.

Extraction against sign-off
---------------------------

Our extraction (``make extract``) wrote the same SPEF as sign-off, byte for
byte but the date. Yet our own timing of it read the worst endpoint
(``u_fft.bank[2].write_word[39]``) at -0.123 ns where sign-off read +0.062 ns.
The cause was the Liberty. Sign-off times the standard cells with the open
flow's copy of the kit's Liberty (revision 0.1.3), and the flow read the
kit's own (0.1.4), whose cells are 1 to 2% slower at this corner. Every stage
now reads the same copy as sign-off (``flow/setup/kit.py``). With it, our
extracted slack equals sign-off's within 9 ps on all 500 worst endpoints.

Layer table
-----------

``make fit-layer-rc`` fitted each layer to the OpenRCX extraction of 132,802
nets (8.76 m of signal wire, 1.06 million cuts)::

    layer          wire   R table     R fit   C table     C fit
    Metal2      1713 mm     2.535    0.4372    0.1691    0.1243
    Metal3      2615 mm     1.543    0.4425    0.1828    0.1955
    Metal4      2516 mm    0.6314    0.4364    0.1665    0.1481
    Metal5      1916 mm    0.6841    0.4403   0.08574    0.1554
    Via1         479118         2      20.1
    Via2         450947         2     20.05
    Via3          89308         2     20.07
    Via4          44846         2     20.06
    capacitance (R squared of the fit 0.965), resistance (R squared 1.000)

The kit's table had the metals 1.4 to 5.8 times too resistive and the cuts
ten times too light, and cuts carry most of the resistance here. The fitted
rows went into ``flow/setup/layer_rc.csv``. The table holds nominal
capacitance, and the slow and fast corners now scale it by 1.12 and 0.88 as
sign-off scales the rules.

Global-route estimate against extraction
----------------------------------------

Each row re-times the same global-route database (``6_groute.odb``) under one
estimate and compares it with the extracted layout, over the union of the 500
worst endpoints of each side (extracted minus estimated slack).

=============================== ========= ======== ======= ======= =========== ========== ==========
estimate                        Liberty   compared mean    spread  over 0.39   WNS est.   WNS extr.
=============================== ========= ======== ======= ======= =========== ========== ==========
kit table, nominal C (CI)       0.1.4     668      --      --      129         --         -0.123
kit table, C x 1.12             0.1.4     653      -0.048  0.217   68          +0.239     -0.123
fitted table, C x 1.12          0.1.4     653      +0.152  0.156   57          -0.340     -0.123
fitted table, C x 1.12          0.1.3     576      +0.097  0.143   35          -0.147     +0.062
fitted table and rules forecast 0.1.3     539      -0.020  0.093   7           +0.128     +0.062
=============================== ========= ======== ======= ======= =========== ========== ==========

The fitted table turned the estimate pessimistic, mostly through the clock
tree. Global routes price the trunk and the tree's upper levels as plain
single-width wires, where they are routed at double width with few cuts, so
the clock arrived 0.4 ns later under the table than under extraction, and
branches behind the FFT's clock gates were hit unevenly. The router's own
forecast from the kit's extraction rules (a hook in ``tools/``) reads the
wires as they will be drawn, and left 7 endpoints over 0.39 ns, all in the
FFT's bank write words and the equalizer's slope registers. The flow now
uses the fitted table with the forecast on top.

Stage losses
------------

``make stage-losses`` re-timed the clock-tree database under the placement
estimate and the global-route database under its estimate, both with the new
set-up, against the extracted layout. Losses are the earlier stage's slack
minus the later one's over the later stage's 500 worst endpoints::

    from           to              WNS from    WNS to  WNS loss   median      95%      max  compared
    cts            groute            +0.050    +0.128    -0.078   -0.040   +0.018   +0.367       500
    groute         extracted         +0.128    +0.062    +0.066   +0.013   +0.183   +0.447       500

The stages before the tree come from the flow's own reports of that run.
Placement ended at +0.44 ns and the tree, before its repair, read +0.32 ns.
Synthesis estimated +0.101 ns with its 0.40 ns margin in the uncertainty
(+0.501 ns against the constraints), and placement, after the scan stitch
and electrical repair, started at -2.585 ns. Its repair recovered that in one
pass.

=============== ============ ============= =============================================
stage           old setup    new setup     from
=============== ============ ============= =============================================
synthesis       0.40 ns      0.40 ns       not set from its loss (3.1 ns)
placement       0.20 ns      0.15 ns       0.12 ns lost to the clock tree
clock tree      0.15 ns      0.05 ns       0.02 ns at the 95th percentile, a gain on WNS
global route    0.05 ns      0.20 ns       0.18 ns at the 95th percentile to extraction
=============== ============ ============= =============================================

Hold margins stay at 0.10 ns after the tree and 0.03 ns at global route,
with which sign-off passed hold at every corner and mode.

The next run
------------

The flow then ran from synthesis with the new Liberty, table, forecast and
margins (the layout of this commit). Setup slack at the slow corner, by
stage:

=============================== ============== ==============
stage                           layout 1b00f19 this layout
=============================== ============== ==============
placement, end                  +0.44 ns       +0.337 ns
clock tree, before its repair   +0.32 ns       +0.037 ns
clock tree, end                 +0.32 ns       +0.437 ns
global route, before repair     +0.41 ns       +0.129 ns
global route, end               +0.41 ns       +0.418 ns
routed, router's extraction     +0.21 ns       +0.435 ns
extracted as sign-off does      +0.062 ns      +0.423 ns
=============================== ============== ==============

``make stage-losses`` on this layout::

    from           to              WNS from    WNS to  WNS loss   median      95%      max  compared
    clock_tree     global_route      +0.192    +0.418    -0.226   +0.001   +0.025   +0.055       500
    global_route   extracted         +0.418    +0.423    -0.005   +0.019   +0.059   +0.177       500

Global route now forecasts the extracted slack within 5 ps at the worst
endpoint. ``make check-correlation`` compared 532 endpoints (mean -0.002 ns,
deviation 0.067 ns) and found 2 over 0.39 ns, both FFT bank write words that
extraction reads 0.46 and 0.49 ns better than global route::

    u_fft.bank[1].write_word[30]$_DFFE_PP_/D                       0.423   0.910 +0.487
    u_fft.bank[3].write_word[14]$_DFFE_PP_/D                       0.622   1.078 +0.455

The fit on this layout moved Metal5 capacitance from 0.1554 to 0.1359 fF/um,
14% off, and the other layers by under 7%. Capacitance depends on the
neighbours, so the table now holds the mean of the two fits (Metal2 0.1201,
Metal3 0.1889, Metal4 0.1493, Metal5 0.1457 fF/um), within 7% of each.
Under the forecast, timing by estimate does not read the table: the
clock-tree and global-route databases of this layout timed the same to the
picosecond with either table. The placer does read it, and a run with the
mean table placed differently from the first cell on.

The signed-off layout of commit 78f24a6 (tie cells per load, mean table)
lost little past global route as well::

    from           to              WNS from    WNS to  WNS loss   median      95%      max  compared
    clock_tree     global_route      +0.002    +0.487    -0.485   +0.005   +0.021   +0.180       500
    global_route   extracted         +0.487    +0.456    +0.031   +0.005   +0.041   +0.119       500

Not done or not checked
-----------------------

- The synthesis margin is not set from its loss. A 3.1 ns margin would ask
  synthesis for a 4.7 ns clock on every path, while placement's first repair
  pass closes the loss (its area change was -0.6%). It stays listed in
  ``signoff/pending``.
- Placement's loss is from the flow's reports under the old table and
  Liberty, since the placed database has no clock tree to time with.
- The margins were not measured again on this layout. Its losses are
  smaller (global route to extraction 0.06 ns at the 95th percentile), so
  the margins now leave more than they need.
- The correlation target is still missed, by 3 of 540 endpoints on the
  signed-off layout, and stays listed in ``signoff/pending``.

One measure for all four stages
-------------------------------

The table above mixed two measures: the stages before the tree were read
from the flow's reports, the later ones by re-timing a database. Every stage
now writes each endpoint's setup slack at two points, at its first timing
(after its electrical repair and before its timing repair) and at its end
(after its own repair, under its own estimate). Synthesis writes its end
slack with its margin given back, so that all four stages are read against
the constraints alone. A stage's loss at an endpoint is its end slack minus
the next stage's first slack, and extraction follows global route. The loss
is read before the next stage's own repair, because that repair is what the
margin has to leave room for. The margin is the 95th percentile over the
next stage's 500 worst endpoints, rounded up to 0.05 ns. Recovery checks at
the flops' reset pins are left out, because placement builds the reset tree
and synthesis reads them with the whole period to spare (their synthesis
loss alone was 6.5 ns). ``make stage-losses`` applies it and fails where a
margin of ``flow/setup/margins.csv`` is under its loss.

The outline run (3:2 die, hold chains out of the bands) measured the margins
that the release layout was built with. The release layout then measured
them again::

    outline run, margins 0.40 / 0.15 / 0.05 / 0.20 ns
    stage     WNS end  WNS next   median      95%      max  compared
    synth      -1.434    -2.831   +0.132   +1.033   +2.171       497
    place      +0.301    +0.229   -0.007   +0.139   +0.352       500
    cts        +0.411    -0.128   +0.003   +0.398   +0.634       500
    grt        -0.097    +0.146   -0.004   +0.067   +0.123       500

    release layout, margins 1.05 / 0.15 / 0.40 / 0.10 ns
    stage     WNS end  WNS next   median      95%      max  compared  margin from loss
    synth      -1.001    -2.974   +0.131   +2.692   +3.472       500    1.05      2.70
    place      +0.463    +0.284   +0.053   +0.124   +0.322       500    0.15      0.15
    cts        +0.368    +0.131   +0.015   +0.078   +0.397       500    0.40      0.10
    grt        +0.327    +0.323   +0.009   +0.052   +0.253       500    0.10      0.10
    MISS synth margin 1.05 ns is under its loss of 2.692 ns

Placement, the tree and global route are within their margins. The tree's
0.40 ns is four times its loss on the release layout, and we left it there
rather than build another layout for it.

Synthesis is not. Placement's 500 worst endpoints at its first timing are
SRAM read paths that cross the die: FFT bank words into the lanes'
coefficient writes, and the equalizer's capture registers. Synthesis has no
wires and sees them at +0.5 to +0.7 ns, placement's electrical repair leaves
them at -2.6 to -3.0 ns, and placement's own timing repair brings them all
to +0.463 ns in one pass. Raising the margin from 0.40 to 1.05 ns raised
the loss from 1.03 to 2.69 ns, since the margin adds to synthesis's end
slack on exactly these paths and the wires stay as they were. No synthesis
margin meets its own loss under this measure, and the row stays open in
``signoff/pending``. Over all 18,590 endpoints that both stages time, the
median loss was 0.20 ns and the 95th percentile 1.05 ns. The larger margin
cost 0.8% more cells (115,715 against 114,773 at 0.40 ns).

With this table the release layout ended with these setup slacks at the
slow corner:

=============================== ==============
stage                           release layout
=============================== ==============
placement, end                  +0.463 ns
clock tree, before its repair   +0.284 ns
clock tree, end                 +0.368 ns
global route, before repair     +0.131 ns
global route, end               +0.327 ns
routed, router's extraction     +0.347 ns
extracted as sign-off does      +0.323 ns
=============================== ==============

Synthesis loss at its cause (release 1.0.1)
-------------------------------------------

The reading above was wrong about which paths lose. On the release 1.0
layout, the 95th percentile of the synthesis loss fell inside 110 lane
endpoints (``u_canceller.lanes[*].lane.write_word[*]``, placement's first
slack -2.97 to +0.50 ns). The SRAM read captures among the 500 worst lost
only 0.13 to 0.18 ns. The worst path runs from the lane's cycle count
through the write-select decode, and five of its stages are a tree of
``inv_1`` cells that the timing-driven placer had built::

    Fanout   Cap    Slew   Delay    Time
         8  0.141  1.028   1.301   5.485 ^ rebuffer10240/Y (sg13g2_inv_1)
         5  0.163  1.000   1.270   6.755 v rebuffer10241/Y (sg13g2_inv_1)
         8  0.140  0.994   1.214   7.969 ^ rebuffer10242/Y (sg13g2_inv_1)
                                  -2.974   slack, placement's first timing

``rebuffer10240`` stood at (547, 807), just above lane 0's fence (its top
edge is at 805 um), while its loads sat beside the SRAM at y = 150 um. New
buffers join no placement group, so the legalizer keeps them out of the
fenced regions, and the old rule that adopts a buffer only when all its
loads lie in one group never adopts a buffer whose load is another new
buffer. Every branch of the tree therefore ran 650 um out to the fence
edge and back, behind a drive-1 inverter.

We tried four changes to placement's electrical repair on the netlist of
release 1.0 (synthesis margin 1.05 ns), each judged at placement's first
timing. Cells are counted in the placed database, reset pins are left out
of the slack:

======================================= ======== =========== ========= ========= ==========
placement's electrical repair           buffers  cells       first WNS  loss 95%  loss max
======================================= ======== =========== ========= ========= ==========
release 1.0 (slew, load, fanout)        2,650    130,577     -2.974    2.692     3.472
(a) wires cut at 330 um                 10,773   138,373     -3.472    3.108     3.955
slew limit less 80% (0.50 ns)           5,434    134,465     -2.834    2.556     3.330
every net's buffering planned anew      3,512    130,740     -3.054    2.794     3.555
buffer trees join the lane fence        2,650    131,710     -0.182    0.182     0.975
======================================= ======== =========== ========= ========= ==========

- (a) The repeater spacing follows from the fitted table and the buffer's
  drive. With ``sg13g2_buf_4`` at the slow corner (intrinsic 0.18 ns,
  1.0 kOhm, 3.5 fF) and the placement estimate's 0.44 Ohm/um and 0.173 fF/um
  (Metal2 and Metal3, capacitance times 1.12), the optimum spacing of a
  repeated wire is about 2.3 mm, since the wire's own resistance is small
  here. What does matter is a weak driver: behind a drive-1 gate (4.4 kOhm)
  a ``buf_4`` pays for itself on any wire longer than
  (0.18 ns + 4.4 kOhm x 3.5 fF) / ((4.4 - 1.0) kOhm x 0.173 fF/um), about
  330 um, so we cut wires there. It made things worse. The losing nets are
  fanout nets whose every branch is shorter than 330 um, so the rule never
  touched them, and it put 8,000 more ``buf_1`` cells on two-pin nets.
- A slew target of 0.5 ns (the value that global route already uses for weak
  drivers) fixed 4,099 slews elsewhere but not these, which the repair
  sized and buffered where they stood, outside the fence.
- Planning every net's buffers anew left the tree where it was.
- Synthesis budgets by path group (item b of the plan for this release) were
  not tried. The loss was not delay that the floorplan puts on a path,
  which a budget could stand for, but buffers in the wrong place.

The fix is in ``adopt_buffers`` (``flow/open_stage.tcl``). A tree of new
buffers whose driver and end loads all lie in one fenced region joins that
group whole, and each of its buffers that stands outside the region moves to
the middle of its loads, deepest first, before legalization. On release 1.0's
netlist it adopted 168 buffers and moved 93. A wider rule, which adopted every
tree whose loads lie in one region whatever its driver, moved 3,520 buffers of
the reset and scan trees into the lanes, left the reset tree 0.20 ns short of
recovery at placement and the clock-tree stage 1.4 to 1.9 ns short of setup,
and overflowed global route by 24 to 52 tracks, so it was dropped.

Margins after the fix
---------------------

With the loss at its cause gone, the margins were measured again. The losses
move from run to run by more than the rounding, so each margin is the largest
95th percentile seen over the runs that set the table, rounded up:

=============== ======================== ============ ============
stage           losses seen              old margin   new margin
=============== ======================== ============ ============
synthesis       0.17 ns (margin 0.20)    1.05 ns      0.20 ns
placement       0.19 to 0.29 ns          0.15 ns      0.30 ns
clock tree      0.03 to 0.20 ns          0.40 ns      0.25 ns
global route    0.06 to 0.09 ns          0.10 ns      0.10 ns
=============== ======================== ============ ============

A synthesis margin of 0.40 ns was tried on two of those runs. Its netlist
placed worse (global-route overflow 37 tracks, and 61 with the straps moved,
against 4 to 7 at 0.20 ns) and it was not kept. ``make stage-losses`` on the release 1.0.1 layout, built with
this table::

    stage     WNS end  WNS next   median      95%      max  compared  margin from loss
    synth      -1.453    -0.203   +0.134   +0.172   +2.904       500    0.20      0.20
    place      +0.427    +0.167   +0.040   +0.201   +0.414       500    0.30      0.25
    cts        +0.361    +0.074   -0.004   +0.243   +0.580       500    0.25      0.25
    grt        +0.078    +0.061   +0.024   +0.060   +0.084       500    0.10      0.10
    stage_losses: PASS

Every row is within its margin, the clock tree's by 7 ps. The synthesis
margin of 0.20 ns gives 114,326 synthesized cells (sign-off's count, 114,336
in the synthesis report, which counts the 10 SRAMs too), against 115,705 at
1.05 ns. Placement's first timing is now led by FFT bank write words
(-0.203 ns at ``u_fft.bank[2].write_word[36]``), which its own repair closes.

=============================== ============== ================
stage                           release 1.0    release 1.0.1
=============================== ============== ================
placement, first timing         -2.974 ns      -0.203 ns
placement, end                  +0.463 ns      +0.427 ns
clock tree, before its repair   +0.284 ns      +0.167 ns
clock tree, end                 +0.368 ns      +0.361 ns
global route, before repair     +0.131 ns      +0.074 ns
global route, end               +0.327 ns      +0.078 ns
routed, router's extraction     +0.347 ns      +0.134 ns
extracted as sign-off does      +0.323 ns      +0.062 ns
=============================== ============== ================

The smaller clock-tree and synthesis margins leave less setup slack at the
end (+0.062 ns extracted against +0.323 ns). The stage-loss rule sets the
margins from what each stage loses, not from what sign-off is left with.
