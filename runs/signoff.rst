First whole sign-off
====================

The first whole ``signoff run signoff/fallow_fac.toml`` ran on the routed
layout of the flow at commit 1b00f19 (``build/flow/final.def`` and
``final.gds``), in both modes at the three corners. Every check but ``drc`` had reported
after 49 minutes. The kit's DRC deck was still running after 100 minutes
when the session ended, so this run has no verdict and no DRC result. The
lines of its report::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
            note: the design has 110388 of the 230000 cells planned
    PASS  bench        14 of 14 items passed
    PASS  placement    3 of 3 items passed
    FAIL  structure    5 of 7 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wdata[21] and 11 more
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 2171 of 56392 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal2; VSS over its 26 pin shapes on TopMetal2
    (drc still running, no result)

Worst slack read from the run's timing reports:

======== ==================== ============== ==============
mode     corner               setup (ns)     hold (ns)
======== ==================== ============== ==============
func     slow_1p08V_125C      +0.062         +0.231
func     typ_1p20V_25C        +2.214         +0.135
func     fast_1p32V_m40C      +2.783         +0.065
shift    slow_1p08V_125C      +23.425        +0.231
shift    typ_1p20V_25C        +23.904        +0.116
shift    fast_1p32V_m40C      +24.184        +0.044
======== ==================== ============== ==============

Static IR drop was 0.19% on VDD and 0.17% on VSS, against 3%. The supplies
were ideal on every TopMetal2 pin shape of the block, so the figure leaves out
the chip's own grid and bumps.

Structure failed only for want of allowances: the AXI4-Lite responses are
always OKAY, and address bits 1:0, data bits 31:21 and the top byte's strobe
write nothing, as the interface specifies. The allowances, each with its
reason, are in ``signoff/fallow_fac.toml`` since; a run with them has not been
made.

The extracted setup slack at the slow corner (+0.062 ns) is 0.15 ns below what
the router's own extraction read for the same layout (+0.207 ns), since the
router reads the slow corner at nominal capacitance and sign-off at 1.12
times it. The stage margins and the layer RC table are still first values.

Three mutants survive and change nothing at the ports (``runs/bench.rst``).
The ``rtl`` check rests 2,171 of 56,392 compare points, in the lane
multipliers, on random cycles rather than proof.
