Bench run time and mutant survivors
===================================

The first complete bench passed all nine runs bit-exactly against the model,
but sign-off's ``bench`` check noted that the runs took 54 s together, over
the 40 s it allows, which makes gate-level simulation and mutants slow. The
time is in the design's own evaluation (about 170,000 core cycles a second),
not in the bench, so the cases were shortened instead. Each reset case now
runs one symbol after its reset and reads back coefficient, estimate and
reference words. The checks of spacing 2,161 and of ``EQUALIZER`` moved into
the third symbol of ``backpressure``.

=============== ================ ================= ===================
run             samples before   samples after     time after
=============== ================ ================= ===================
workload        6,645            6,645             7.0 s
reset_core      4,880            2,234             2.4 s
reset_fe        5,384            2,423             2.6 s
reset_both      2,724            2,234             2.6 s
backpressure    6,644            6,566             6.9 s
config_changes  4,484            2,245             2.6 s
boundaries      8,805            4,604             5.1 s
axil_collisions                                    1.1 s
reset_phases                                       1.1 s
total           46 to 54 s                         29.0 to 31.5 s
=============== ================ ================= ===================

Times are from ``tests/run_bench.sh`` on the shared machine, one run at a
time, at a load of 1 to 17.

Mutants
-------

The first ``mutants`` run (sign-off, seed 1) passed its bars with six
survivors, in 501 s::

    PASS  mutants      2 of 2 items passed, 501 s
      survivor 3 (all): rtl/fac_derotator.v:28: bit 1 of a constant inverted in 'value[16] ? 16'h8000 : 16'h7fff'
      survivor 12 (all): rtl/fac_canceller.v:74: u_canceller.error_active stuck at 1
      survivor 14 (all): rtl/fac_reset_sync.v:22: u_axil_reset.scan_mode stuck at 1
      survivor 92 (control): rtl/fac_equalizer.v:291: u_equalizer.sweep_active is never reset
      survivor 100 (control): rtl/fac_equalizer.v:367: u_equalizer.symbol_start inverted
      survivor 107 (control): rtl/fac_equalizer.v:400: '~carrier_upper' stuck at 1

Each got a better test or a reason, and the design was not changed:

======== ===================================================================
survivor outcome
======== ===================================================================
3        caught: ``reset_core`` and ``reset_both`` start with a full-scale
         beat at a 45 degree NCO phase that saturates the derotator, and
         read back the coefficients it updated
14       caught: every run now requires the ready outputs low on the first
         four edges of a port's clock after its reset rises
100      caught: ``backpressure`` writes ``EQUALIZER`` in the middle of a
         readout, which must keep the symbol's old fields
12       not visible at the ports: the extra error pulse in the first slot
         after reset carries zero into a pipeline that already holds zeros
92       not visible at the ports: the unreset flop only adds writes of zero
         to equalizer word 0 during reset, which the sweep overwrites
107      not visible at the ports: the update pass ends about 7,000 cycles
         after a readout, and the next carrier comes a whole collection later,
         so the arbitration term never acts
======== ===================================================================

The survivors were checked against the mutants run's own mutated netlist with
the new bench; all 44 mutants that run had caught are still caught. A new
``mutants`` run on the new bench has not been recorded here yet.
