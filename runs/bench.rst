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
12       equivalent at the ports: in the first slot after a core reset every
         coefficient is still zero from the sweep and the received register
         holds its reset value, so the extra error is zero and carries no
         boundary. The idle collector ignores it and the lanes shift it into
         registers that already hold zero.
92       equivalent at the ports: in reset the flop follows ``sweep``, which
         the reset holds high, so EQ0 and EQ1 take zero at word 0 in every
         reset cycle and in the first cycle after it. The sweep writes that
         word again before anything reads it.
107      unreachable: the term acts only when an upper carrier meets the
         update pass on the upper side. The pass ends about 7,000 cycles after
         a readout's last carrier, and the next carrier needs a new collection
         of 2,048 samples, at least 350,000 cycles later.
======== ===================================================================

The survivors were checked against the mutants run's own mutated netlist with
the new bench; all 44 mutants that run had caught are still caught.

Survivors 12, 92 and 107
------------------------

The testbench drives and observes the ports only, as sign-off requires of it,
so the internal effects of 12 (an error pulse in the first slot) and 92 (the
flag's reset value) cannot be asserted. No directed case reaches 107 at all.
Each mutant was applied to a copy of the RTL, which the equivalence checker
then compared with the synthesized netlist of the real RTL
(``tools/equivalence.yaml``, two threads, 900 s budget). None of the proofs
closes, because the SRAMs stand as boxes with free outputs and the distances
involved are long:

======== ============================== ==========================================
mutant   start                          result
======== ============================== ==========================================
12       any power-up                   no proof after 791 s
92       any power-up                   differs at EQ0's write enable in the
                                        second cycle, while the core reset holds
92       any power-up, core reset off   no proof after 829 s
107      after a reset                  no proof when the budget ran out (886 s)
======== ============================== ==========================================

The reference itself passed the same job in 244 s. The three stay survivors,
with the reasons in the table above, and the bars allow for them.

Survivors 12, 92 and 107 on the unit
------------------------------------

The whole-netlist runs above stayed undecided because the SRAMs were boxes
with free outputs. We took each survivor down to its own unit instead: the
mutated unit runs beside the original on shared inputs, from one reset, with
behavioural models of the SRAMs (``tests/survivors/sram_model.v``, the kit's
operation table with write-through). Registers that no reset sets, the SRAM
words among them, power up free but alike in both copies. Every output of
the unit is compared in every cycle from the first edge on, valid or not.

Two routes were used:

* the equivalence checker on the unit (``tools/survivors.sh``), the mutant
  read as gate cells against the reference of the real RTL, both from a
  reset of two cycles;
* open-tool miters (``tests/survivors/run.sh``), with a bounded check for a
  difference and, where a proof is wanted, a base from reset plus a one-cycle
  induction step over the lemma that every register agrees in both copies.

The canceller miter replaces the three lanes by free outputs shared by both
copies, so that the first slot after reset is within reach. Every input of a
cut lane is compared as well, and a difference found with the lanes cut is
replayed on the whole unit before it counts.

For 92 the equalizer's ``sweep`` is either a free input or driven as the
canceller drives it in the block (high in reset and for the 512 words after
it), in the job ``92-canceller-sweep``.

==================================================== ====== ======================== ================================== =======
command                                              mutant start                    result                             time
==================================================== ====== ======================== ================================== =======
``THREADS=2 tools/survivors.sh 12 1200``             12     reset of 2 cycles        undecided (exit 2), memory budget  1,145 s
``MEMORY_GB=7 THREADS=2 tools/survivors.sh 12 1800`` 12     reset of 2 cycles        differs at ``e_data[0]``,          1,372 s
                                                                                     1,306 frames (exit 1)
``run.sh 12``                                        12     reset of 3 cycles        differs at step 592 (``e_data``)   148 s
``THREADS=2 tools/survivors.sh 92 1200``             92     reset, free ``sweep``    differs at ``ring_lower[0]``,      176 s
                                                                                     48 frames (exit 1)
``run.sh 92``                                        92     reset, free ``sweep``    differs at step 6 (``rb_data``,    282 s
                                                                                     ``ring_lower``)
``run.sh 92-canceller-sweep``                        92     reset, canceller's sweep proved equal (base 8 steps,        325 s
                                                                                     step of one cycle)
``THREADS=2 tools/survivors.sh 107 1200``            107    reset of 2 cycles        undecided (exit 2), no relation    1,134 s
                                                                                     found
``run.sh 107``                                       107    reset of 3 cycles        undecided, frame 7 reached         1,825 s
``run.sh 107-trace``                                 107    reset, SRAMs at zero     differs at step 3533 (``rb_done``) 29 s
==================================================== ====== ======================== ================================== =======

``run.sh`` stands for ``tests/survivors/run.sh``, run with
``SURVIVORS_BUDGET_S=2400`` (1800 for ``107``). Times are wall times at a
load of 3 to 17 beside a sign-off run. The equivalence checker ran with a
memory budget of 6 GB (7 GB in the second run of 12) and peaked at 5.7 GB
(12), 1.4 GB (92) and 4.5 GB (107). The open-tool runs on the equalizer
peaked at 4.8 GB with abc's bounded check (5.7 GB in the first proof
attempt) and at 1.3 GB with yices.

Differences at the unit
~~~~~~~~~~~~~~~~~~~~~~~

Each survivor differs at its unit's ports from a reset, so none is equivalent
as a unit:

* 12: in the first slot after reset the mutant sends an error, and the
  original does not. The bounded check lets a received word arrive before the
  first sample, so antenna 0's error differs (``e_data`` 0 against
  ``0x800000``), ahead of the mutant's own ``e_valid`` at the end of the
  slot. The whole unit repeats the trace at the same step.
* 92: with ``sweep`` low, the mutant's flag powers up high and writes zero to
  word 0 of EQ0 and EQ1 in reset. A read-back of word 0 then returns zero
  against the power-up value (``0x2000000000`` in the trace). The
  equivalence checker found the same at ``ring_lower``.
* 107: ``tests/survivors/stimulus_107.py`` sends a last carrier after reset,
  finds the cycle in which the update pass asks for its first upper
  reference (step 3530), and sends an upper reference carrier into that same
  cycle, with a read-back of EQ1 behind it. The original grants the carrier
  and then the update. The mutant grants both in one cycle, so EQ1 takes
  the carrier's write at word 267, the update's read of that word is lost and
  the pass moves on a cycle early. ``rb_done`` rises at step 3533 in the
  mutant and at 3534 in the original, and the pass goes on with a stale
  reference.

With the canceller's sweep as the source, 92 is proved equal: the base holds
all 66,744 register bits of the two copies equal from cycle 6 of the run
(the reset covers cycles 0 to 2), and the step keeps them equal from any
agreeing state with the reset released.

At the block's ports
~~~~~~~~~~~~~~~~~~~~

None of the three differences can reach the block's ports, for the reasons
given in the table of survivors above. A probe outside the bench
(``tests/survivors/survivor_probe.sv``, bound into the testbench and run
with ``tools/bench_sim.sh run LOG SOURCES tests/survivors/survivor_probe.sv
+test=NAME +period_ns=7.843``) watched the conditions in all nine runs, and
every run passed with it:

=============== =========== ============= ============= ========= ============== ===========
run             first slots with received reset edges   without   107 collisions shortest gap
                            data                        ``sweep``                (cycles)
=============== =========== ============= ============= ========= ============== ===========
workload        1           0             92            0         0              360,184
reset_core      2           0             129           1         0              398,017
reset_fe        1           0             92            0         0              none
reset_both      2           0             128           0         0              none
reset_phases    32          0             1,194         0         0              none
axil_collisions 3           0             119           0         0              none
backpressure    1           0             92            0         0              360,184
config_changes  1           0             92            0         0              378,393
boundaries      1           0             92            0         0              360,013
=============== =========== ============= ============= ========= ============== ===========

The partial sums of the lanes were zero in every first slot. The longest
update pass took 7,034 cycles, and the shortest gap from the end of a pass
to the next carrier was 360,013 cycles. The one reset edge without
``sweep`` in ``reset_core`` is its first core edge (at 4 ns), in a random
start state that the asynchronous reset has not yet had an event to clear.
At that edge the mutant's flag takes the same low value as the original's.

So no directed bench case was added: the three mutants are unreachable from
the block's ports, 92 by proof on the unit with its block-level sweep source
and 12 and 107 by the argument and the probe above.

Undecided runs
~~~~~~~~~~~~~~

* ``tools/survivors.sh 12`` found a candidate difference at ``e_data[0]``
  after 1,306 frames but ran out of its 6 GB memory budget before it had
  confirmed it, so the run ended with no answer. With 7 GB and 1,800 s
  (``MEMORY_GB=7``) it confirmed the difference and failed (exit 1) at a
  peak of 5.5 GB. The open-tool trace shows the same output.
* ``tools/survivors.sh 107`` found no difference and no relation between the
  registers of the two copies before its budget ran out.
* ``run.sh 107`` is a bounded check with no useful depth in reach. The
  collision needs about 3,530 cycles from reset, and the check finished
  frame 7 in its 1,800 s (frame 7 alone took 690 s).
* The first ``run.sh 92-canceller-sweep`` ran abc's bounded check and gave no
  answer in 2,400 s. It had finished frame 14 and stalled on frame 15, the
  last of the base and the first with the lemma over the SRAM words. A second
  try with one assertion per register was stopped after 16 minutes on the
  same frame, and a third with the lemma from cycle 6 stalled on frame 6. The
  proof now runs on yices, which took 167 s for the base.

Checks of the checks
~~~~~~~~~~~~~~~~~~~~

Two planted bad mutants show that each route reports a difference.
``bad_canceller.patch`` sets ``rb_done`` on every request, and
``bad_equalizer.patch`` pulses ``symbol_dropped`` at every symbol start:

=============================================== ============================================= ========
command                                         result                                        time
=============================================== ============================================= ========
``run.sh bad-canceller``                        differs at step 4 (``rb_done``), lanes cut,   7 s
                                                repeated on the whole unit
``THREADS=2 tools/survivors.sh bad-canceller``  differs at ``rb_done``, 6 frames (exit 1)     39 s
``run.sh bad-equalizer``                        differs at step 5 (``symbol_dropped``)        260 s
``run.sh bad-equalizer-prove``                  base differs at step 5 (``symbol_dropped``)   169 s
``run.sh bad-equalizer-step``                   step breaks the lemma on ``symbol_dropped``   163 s
                                                and the output comparison
=============================================== ============================================= ========

The last job runs the induction step alone, because the base of
``bad-equalizer-prove`` fails first and would leave the step untried.

The unit job of the equivalence checker was also run on the unpatched units
(``original-canceller`` and ``original-equalizer``), to show that it can pass
at all with the reference and the candidate read by different front ends.
Both passed (exit 0), in 13 s and 178 s, so the job can close on these
units. With 12 it needed 7 GB to confirm its difference. With 107, whose
difference lies some 3,500 cycles from reset, it found neither a difference
nor a relation.

Weaknesses
~~~~~~~~~~

* The earlier canceller miter left the inputs of the cut lanes unchecked. A
  difference inside the unit that reached a lane before a port could then
  have passed. Every lane input is now compared.
* The proof of 92 covers one reset of three cycles from free power-up
  values, followed by any inputs with the reset released. A later core reset
  of another length, or one before cycle 6, rests on the reason in the table
  of survivors above and not on the proof.
* The unit job of the equivalence checker had no memory budget. It now has
  6 GB by default (``MEMORY_GB``), which 12 used up before its answer.
* The unit miters run the kit's clock gates as enables, and take the
  asynchronous resets at the clock edges. Glitches and reset timing are not
  covered.
* The block-level reasons for 12 and 107 rest on the RTL and on the probe in
  the bench's runs, not on a proof over the block.

Mutants run on the new bench
----------------------------

Sign-off's function checks (lock, design, bench, coverage, mutants, seed 1)
passed on the bench that adds the back-to-back read-back cases below::

    PASS  bench        14 of 14 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 863 s
      all      29 of 30 caught (2 others proved equivalent), survivor 12
      control  18 of 20 caught (0 others proved equivalent), survivors 92, 107

The runs took 29.1 s in sign-off's own measure, inside its 40 s. The draw and
the survivors are those of the first run.

Read-back against a new selection
---------------------------------

The interface specification said that a ``READBACK_SEL`` write cancels a
pending read-back. Two writes at the slave's smallest spacing (three
``axil_aclk`` cycles) show otherwise for an idle lane. The lane's word leaves
its SRAM before the second request reaches the canceller, lands one edge after
``readback_done`` fell and sets it again, and a missing memory named second
then leaves it set with the lane's word. The equalizer answers three edges
sooner and gets clear of the second write. It never cancels its own
read-back, but it is held off three cycles at most, so only a write at the
smallest spacing after such a hold could meet its older word. In
``workload``, ``backpressure`` and ``boundaries`` a probe outside the bench saw
an equalizer side held for two cycles at most.

The RTL is frozen, so the specification now gives the exact timing and asks
software to wait for ``readback_done`` before the next selection.
``axil_collisions`` checks the three cases on idle memories:

=============================== =========== ================= ===============
first, second write             spacing     ``readback_done`` data registers
=============================== =========== ================= ===============
EQ0 word 3, missing memory      3 cycles    low               EQ0 word
lane 0 word 48, missing memory  3 cycles    set               lane 0 word 48
lane 0 word 16, missing memory  4 cycles    low               lane 0 word 16
=============================== =========== ================= ===============

Not checked: an older equalizer word after a three-cycle hold, which needs a
symbol readout at an exact phase, and a second write that lands just as a
waiting lane read-back ends with its pass.

ECO 1 bench
-----------

Release 1.1 changes one rule of the register interface (interface
specification, "When requests meet", from "Read-back:" to "Release 1.0.1 keeps
the older rule"): a ``READBACK_SEL`` write cancels every older read-back, and
the next rise of ``readback_done`` comes with the word of the memory named
last. The bench change is ``eco/tb.patch`` on the frozen bench, the model's is
``eco/model.patch`` (a memory that does not exist now answers by the new rule,
and stays a timing ambiguity only while an older read-back may still answer),
and ``eco/design.json`` adds two runs, eleven in all. ``make eco-src`` applies
them with the RTL change to the copy under ``build/eco/src``. The cases under
``tests/cases`` are unchanged: ``scripts/gen_cases.py`` with the patched model
writes the same files.

How a read-back is timed
~~~~~~~~~~~~~~~~~~~~~~~~

The bench sees the ports only. A read that the slave takes on ``axil_aclk``
edge R reports the state after core edge R + 1 (its view): ``READBACK_SEL``,
new from E + 2, reads old when taken on E and new when taken on E + 2, and an
idle lane, which answers on E + 9 at the earliest, is seen done by the read
taken on E + 8. Reads can only be taken on ``axil_aclk`` edges, so a change on
E + 2 and one on E + 3 look alike: "``readback_done`` falls on E + 2" is
checked as "low in the read taken on E + 2", and an answer is known to a
window of two core edges at best. Back-to-back reads are taken six core edges
apart; the schedule E + 2, E + 8, ..., E + 140 reads the views E + 9 and
E + 141, the latest edges of an equalizer's and a lane's answer, so those
bounds are checked exactly wherever that schedule runs.

A pair of writes (first on E1, second on E2) is judged by what the data
registers held before E2 + 2: the first answer if it had come by then, else
the word left by a read-back completed before the pair, chosen to differ from
both words. Whether the first answer had come is read on E2 (view E2 + 1), or
taken from the idle answer windows, or, for the pass end, from the sweep's own
reads on E2. From E2 + 2 on, ``READBACK_LO``/``HI`` must show that held word
until the memory named second answers, then its word; a missing memory must
never set ``readback_done``.

New and changed cases
~~~~~~~~~~~~~~~~~~~~~

* changed, every run that reads back through the bench's ``read_back``
  (``axil_collisions``, ``reset_phases``, the two new runs): the write is
  timed; ``readback_done`` low on E + 3, the answer not before its kind's
  earliest edge and present on its latest.
* changed, the seven model-case runs: each ``READBACK_SEL`` write's answer is
  timed by reads of ``STATUS`` from E + 8 inside the case's 400-cycle idle,
  which ends on the same edge as before.
* changed, ``axil_collisions``, "read-back while the lanes work": the polls
  that start right behind their request time it and check the latest edge.
* changed, ``axil_collisions``, "lane read-back, then a missing memory at
  once": ``readback_done`` stays low and the data registers keep EQ0's word
  (the frozen check expected the older lane word with ``readback_done`` set).
  The other frozen back-to-back and cancel checks already agree with the new
  rule and are kept.
* new, ``readback_select``, idle answer windows: lane and equalizer, reads from
  E + 2, E + 4 and E + 6.
* new, ``readback_select``, spacings of three to ten ``axil_aclk`` cycles on
  idle memories: lane then missing memory, lane then another lane, lane then
  EQ0, EQ0 then lane, EQ1 then missing memory, missing memory then lane, lane
  then another word of the same lane (56 pairs).
* new, ``readback_select``, every memory number that does not exist (3 to 7,
  10 to 15) after a completed read-back, with a random word field and for some
  only the memory byte enabled: ``readback_done`` low, the data kept,
  ``READBACK_SEL`` as written.
* new, ``readback_select``, strobes against a read-back in flight: memory byte
  only (to a missing memory, and to another lane), word byte only, no strobes,
  upper bytes only.
* new, ``readback_select``, a write as a lane pass ends: lane 0 word 32 waits
  for its pass, and a second write (missing memory, EQ0, lane 1, or lane 0
  word 48) has E2 + 2 swept over 23 edges around the waiting word's answer,
  at both parities of the slot; the reads on E2 find the answer's edge, and
  one trial puts E2 + 2 on it (92 pairs). The same-lane trials came from the
  ECO's review (``doc/design_review.rst``, row E1). On the first RTL change,
  which cleared the canceller's target with a dropped answer, they failed at
  offset -8, where the older word leaves the SRAM as the second write lands::

      ERROR 503728.440 ns [lane 0 waiting, second write with E2+2 on pass end -8] lane 0 waiting, second write with E2+2 on pass end -8: lane 0 word 32, then lane 0 word 48 (wstrb 1111) 50 axil_aclk cycles later: the memory named second never answered
      BENCH FAIL 2 errors in readback_select

  With the fix (commit 362ea1d) all eleven runs pass (``make eco-bench``,
  68.2 s in the simulator).
* new, ``readback_select``, ``axil_aresetn`` alone: after a write to an idle
  lane, and after one whose lane waits for its pass, ``STATUS`` and the data
  registers show the answer once the port reopens; a write not yet taken when
  the reset falls is lost (selection, ``readback_done`` and data unchanged).
* new, ``readback_select``, ``core_rst_n`` alone after a write (lane waiting
  for its pass, idle lane, EQ1): the read-back registers read their reset
  values, nothing arrives in two slots, and the next write is answered.
* new, ``readback_egress``: one symbol with ``sym_tready`` high one cycle in
  four at random; equalizer read-backs from before its readout until 9,000
  cycles after its last beat, alone (three read schedules), followed three
  cycles later by a missing memory, or by the other side; every equalizer
  word read must be its word before the symbol or after it.
* new, ``readback_egress``, the spacing sweep on quiet memories with
  differing equalizer words: EQ0 then EQ1, EQ1 then EQ0, EQ0 then missing
  memory, lane then EQ1, EQ1 then lane (40 pairs).

The bench still holds ``scan_en`` low throughout.

Patched bench on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench`` on commit de95995, in the simulator, one run at a time, at
a load of 15 to 20 from other work::

    elaboration 0.0 s
    workload         pass   11.37 s
        FIGURE cycles_per_sample 171.00
        FIGURE updates_per_sample 128.00
        FIGURE fft_busy_cycles 13433
    reset_core,verilator+rand+reset+2,verilator+seed+5 pass   11.37 s
    reset_fe         pass    5.03 s
    reset_both       pass    4.49 s
    reset_phases     pass    2.24 s
    axil_collisions  pass    2.24 s
    backpressure     pass   11.24 s
    config_changes   pass    7.87 s
    boundaries       pass    7.96 s
    readback_select  pass    1.10 s
    readback_egress  pass    4.74 s
    runs took 69.7 s
    11 passed, 0 failed

Sign-off's bench check on the same commit (``signoff run
signoff/fallow_fac_eco1.toml --only design,bench --out
build/signoff/eco1_bench``) passed, design 14 of 14 and bench 16 of 16 items,
with the runs at 16.0 s in its own measure (16.9 s in the function run
below), inside the 40 s. Earlier that day, at another load, the frozen bench's
nine runs on the same patched copy measured 18.8 s there.

Patched bench on the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench-frozen`` on commit de95995 (every run's error limit raised to
1,000); it passed, as the bench failed there::

    elaboration 0.1 s
    workload,max_errors=1000 pass   36.17 s
        FIGURE cycles_per_sample 171.00
        FIGURE updates_per_sample 128.00
        FIGURE fft_busy_cycles 13433
    reset_core,verilator+rand+reset+2,verilator+seed+5,max_errors=1000 pass   32.83 s
    reset_fe,max_errors=1000 pass   13.28 s
    reset_both,max_errors=1000 pass   10.92 s
    reset_phases,max_errors=1000 pass    7.90 s
    axil_collisions,max_errors=1000 FAIL    7.99 s  ERROR 134793.720 ns [lane read-back, then a missing memory at once] lane 0 then a missing memory: readback_done set after the missing memory was named
    backpressure,max_errors=1000 pass   35.90 s
    config_changes,max_errors=1000 pass   24.91 s
    boundaries,max_errors=1000 pass   27.91 s
    readback_select,max_errors=1000 FAIL    3.43 s  ERROR 109539.260 ns [lane read-back, then a missing memory, 3 cycles apart] lane read-back, then a missing memory: lane 0 word 48, then missing memory 15 (wstrb 1111) 3 axil_aclk cycles later: readback_done set on core edge E2+9
    readback_egress,max_errors=1000 FAIL   11.77 s  ERROR 3102992.756 ns [equalizer read-backs against egress traffic] EQ read-back, then a missing memory, against egress: EQ0 word 238, then missing memory 12 (wstrb 1111) 3 axil_aclk cycles later: READBACK_LO reads 00000000 on core edge E2+15; held 80007fff, first word 00000000 (dropped), second 00000000
    runs took 213.0 s
    8 passed, 3 failed
    failing checks on the frozen RTL:
      axil_collisions,max_errors=1000: ERROR 134793.720 ns [lane read-back, then a missing memory at once] lane 0 then a missing memory: readback_done set after the missing memory was named
      axil_collisions,max_errors=1000: ERROR 134856.464 ns [lane read-back, then a missing memory at once] lane 0 then a missing memory, READBACK_LO: register 084 reads 7fffd542, expected 00000000
      axil_collisions,max_errors=1000: ERROR 134919.208 ns [lane read-back, then a missing memory at once] lane 0 then a missing memory, READBACK_HI: register 088 reads 8c3c7fff, expected 00000000
      axil_collisions,max_errors=1000: BENCH FAIL 3 errors in axil_collisions
      readback_egress,max_errors=1000: ERROR 3102992.756 ns [equalizer read-backs against egress traffic] EQ read-back, then a missing memory, against egress: EQ0 word 238, then missing memory 12 (wstrb 1111) 3 axil_aclk cycles later: READBACK_LO reads 00000000 on core edge E2+15; held 80007fff, first word 00000000 (dropped), second 00000000
      readback_egress,max_errors=1000: ERROR 3105659.376 ns [equalizer read-backs against egress traffic] EQ read-back, then a missing memory, against egress: EQ1 word 267, then missing memory 11 (wstrb 1111) 3 axil_aclk cycles later: READBACK_LO reads f9f80138 on core edge E2+15; held 80007fff, first word 00000000 (dropped), second 00000000
      readback_egress,max_errors=1000: ERROR 3234990.446 ns [lane read-back, then EQ1, 3 cycles apart] lane read-back, then EQ1: lane 1 word 16, then EQ1 word 181 (wstrb 1111) 3 axil_aclk cycles later: READBACK_LO reads 0ed58000 on core edge E2+3; held 80007fff, first word 0ed58000 (dropped), second ff1a00ba
      readback_egress,max_errors=1000: BENCH FAIL 3 errors in readback_egress
      readback_select,max_errors=1000: ERROR 109539.260 ns [lane read-back, then a missing memory, 3 cycles apart] lane read-back, then a missing memory: lane 0 word 48, then missing memory 15 (wstrb 1111) 3 axil_aclk cycles later: readback_done set on core edge E2+9
      readback_select,max_errors=1000: ERROR 109539.260 ns [lane read-back, then a missing memory, 3 cycles apart] lane read-back, then a missing memory: lane 0 word 48, then missing memory 15 (wstrb 1111) 3 axil_aclk cycles later: READBACK_LO reads aa7f7fff on core edge E2+15; held 80007fff, first word aa7f7fff (dropped), second 00000000
      readback_select,max_errors=1000: ERROR 123468.428 ns [lane read-back, then another lane, 3 cycles apart] lane read-back, then another lane: lane 0 word 16, then lane 2 word 32 (wstrb 1111) 3 axil_aclk cycles later: READBACK_LO reads c2727fff on core edge E2+3; held 80007fff, first word c2727fff (dropped), second fc438000
      readback_select,max_errors=1000: ERROR 128174.228 ns [lane read-back, then EQ0, 3 cycles apart] lane read-back, then EQ0: lane 1 word 0, then EQ0 word 3 (wstrb 1111) 3 axil_aclk cycles later: READBACK_LO reads cfe3bbb1 on core edge E2+3; held 80007fff, first word cfe3bbb1 (dropped), second 00000000
      readback_select,max_errors=1000: ERROR 149303.270 ns [lane read-back, then another word of the lane, 3 cycles apart] lane read-back, then another word of the lane: lane 0 word 32, then lane 0 word 0 (wstrb 1111) 3 axil_aclk cycles later: READBACK_LO reads d9a138af on core edge E2+3; held 80007fff, first word d9a138af (dropped), second d9a110b5
      readback_select,max_errors=1000: ERROR 191435.866 ns [READBACK_SEL strobes against a read-back in flight] memory byte only, to a missing memory: lane 0 word 16, then missing memory 15 (wstrb 0010) 3 axil_aclk cycles later: readback_done set on core edge E2+9
      readback_select,max_errors=1000: ERROR 191435.866 ns [READBACK_SEL strobes against a read-back in flight] memory byte only, to a missing memory: lane 0 word 16, then missing memory 15 (wstrb 0010) 3 axil_aclk cycles later: READBACK_LO reads c2727fff on core edge E2+15; held 80007fff, first word c2727fff (dropped), second 00000000
      readback_select,max_errors=1000: ERROR 191969.190 ns [READBACK_SEL strobes against a read-back in flight] word byte only: lane 0 word 16, then lane 0 word 48 (wstrb 0001) 3 axil_aclk cycles later: READBACK_LO reads c2727fff on core edge E2+3; held 80007fff, first word c2727fff (dropped), second aa7f7fff
      readback_select,max_errors=1000: ERROR 192502.514 ns [READBACK_SEL strobes against a read-back in flight] no strobes: lane 1 word 32, then lane 1 word 32 (wstrb 0000) 3 axil_aclk cycles later: readback_done high on core edge E2+3, after the second write cleared it on E2+2
      readback_select,max_errors=1000: ERROR 193584.848 ns [READBACK_SEL strobes against a read-back in flight] memory byte only, to another lane: lane 0 word 0, then lane 2 word 0 (wstrb 0010) 3 axil_aclk cycles later: READBACK_LO reads d9a110b5 on core edge E2+3; held 80007fff, first word d9a110b5 (dropped), second ee7c8000
      readback_select,max_errors=1000: ERROR 231811.630 ns [lane 0 waiting, second write with E2+2 on pass end -7] lane 0 waiting, second write with E2+2 on pass end -7: lane 0 word 32, then missing memory 11 (wstrb 1111) 50 axil_aclk cycles later: readback_done set on core edge E2+9
      readback_select,max_errors=1000: ERROR 231811.630 ns [lane 0 waiting, second write with E2+2 on pass end -7] lane 0 waiting, second write with E2+2 on pass end -7: lane 0 word 32, then missing memory 11 (wstrb 1111) 50 axil_aclk cycles later: READBACK_LO reads d9a138af on core edge E2+15; held 80007fff, first word d9a138af (dropped), second 00000000
      readback_select,max_errors=1000: ERROR 235795.874 ns [lane 0 waiting, second write with E2+2 on pass end -6] lane 0 waiting, second write with E2+2 on pass end -6: lane 0 word 32, then missing memory 11 (wstrb 1111) 51 axil_aclk cycles later: readback_done set on core edge E2+9
      readback_select,max_errors=1000: ERROR 235795.874 ns [lane 0 waiting, second write with E2+2 on pass end -6] lane 0 waiting, second write with E2+2 on pass end -6: lane 0 word 32, then missing memory 11 (wstrb 1111) 51 axil_aclk cycles later: READBACK_LO reads d9a138af on core edge E2+15; held 80007fff, first word d9a138af (dropped), second 00000000
      readback_select,max_errors=1000: ERROR 239827.176 ns [lane 0 waiting, second write with E2+2 on pass end -5] lane 0 waiting, second write with E2+2 on pass end -5: lane 0 word 32, then missing memory 11 (wstrb 1111) 51 axil_aclk cycles later: READBACK_LO reads d9a138af on core edge E2+15; held 80007fff, first word d9a138af (dropped), second 00000000
      readback_select,max_errors=1000: ERROR 326382.524 ns [lane 0 waiting, second write with E2+2 on pass end -6] lane 0 waiting, second write with E2+2 on pass end -6: lane 0 word 32, then EQ0 word 3 (wstrb 1111) 51 axil_aclk cycles later: readback_done high on core edge E2+3, after the second write cleared it on E2+2
      readback_select,max_errors=1000: ERROR 330413.826 ns [lane 0 waiting, second write with E2+2 on pass end -5] lane 0 waiting, second write with E2+2 on pass end -5: lane 0 word 32, then EQ0 word 3 (wstrb 1111) 51 axil_aclk cycles later: READBACK_LO reads d9a138af on core edge E2+3; held 80007fff, first word d9a138af (dropped), second 00000000
      readback_select,max_errors=1000: ERROR 417580.928 ns [lane 0 waiting, second write with E2+2 on pass end -6] lane 0 waiting, second write with E2+2 on pass end -6: lane 0 word 32, then lane 1 word 32 (wstrb 1111) 51 axil_aclk cycles later: readback_done high on core edge E2+3, after the second write cleared it on E2+2
      readback_select,max_errors=1000: ERROR 421612.230 ns [lane 0 waiting, second write with E2+2 on pass end -5] lane 0 waiting, second write with E2+2 on pass end -5: lane 0 word 32, then lane 1 word 32 (wstrb 1111) 51 axil_aclk cycles later: READBACK_LO reads d9a138af on core edge E2+3; held 80007fff, first word d9a138af (dropped), second cfe4a9d3
      readback_select,max_errors=1000: BENCH FAIL 19 errors in readback_select
    eco-bench-frozen: pass, the patched bench fails on the frozen RTL (3 runs fail)

The eight model-case and reset runs pass on the frozen RTL: their read-backs
never meet a second write. Every failure is a word of an older selection that
lands after a new write: at three cycles behind an idle lane, as a waiting lane
word meets a write whose E2 + 2 is on its answer edge or up to two edges
before it (-5, -6 and -7 in the sweep), and twice in traffic, where an
equalizer word held past E2 + 1 landed after the missing memory's write.

Latency per kind of memory
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the logs of the ``make eco-bench`` run above (each run prints one line a
kind):

================= ======================= ================================== =========================
run               kind                    latest answer known (after)        seen done by, where the
                                                                             reads fall on the latest
================= ======================= ================================== =========================
readback_select   lane, 241 read-backs    E+136 (waiting for its pass)       E+141 (237 timed so)
readback_select   equalizer, 38           E+6                                E+9 (34)
readback_egress   lane, 133               E+130                              E+135 (129)
readback_egress   equalizer, 213          E+6                                E+9 (141)
axil_collisions   lane, 89                E+122 (by its own polls)           E+9 (79)
axil_collisions   equalizer, 4            E+4                                E+9 (3)
reset_phases      lane, 832               E+4                                E+9 (832)
model cases       lane, 2 to 9 a run      E+3 (not read before E+8)          E+9
model cases       equalizer, 5 to 25      E+3 (not read before E+8)          E+9
================= ======================= ================================== =========================

The largest lane latency is a read-back that waited for its lane's pass and
answered between E + 136 and E + 141, against the latest edge E + 141. No
equalizer read-back was seen later than E + 9. In ``readback_egress`` none of
the lone equalizer read-backs first read on E + 6 was still waiting then, but
two of the pairs with a missing memory three cycles behind found the
equalizer word not yet in on E2 + 1 (the equalizer held off), and the missing
memory's write dropped it.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fallow_fac_eco1.toml --only
lock,design,bench,coverage,mutants --out build/signoff/eco1_function`` on
commit de95995 (``signoff/fallow_fac_eco1.toml`` is the ECO's configuration:
``eco/design.json`` under the ECO's locked limits)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  bench        16 of 16 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 571 s
      survivor 12 (all): rtl/fac_canceller.v:74: u_canceller.error_active stuck at 1
      survivor 92 (control): rtl/fac_equalizer.v:291: u_equalizer.sweep_active is never reset
      survivor 108 (control): rtl/fac_equalizer.v:400: '~carrier_upper' stuck at 1 in
        'update_request & update_side & ~sweep_active & ~carrier_upper', in the logic of u_equalizer.update_upper
    SIGNOFF PARTIAL fallow_fac_eco1 (not signed off): 5 passed

============ ================================================ ===========
check        figure                                           bar
============ ================================================ ===========
coverage     lines 99.82 % (2,237 of 2,241)                   90 %
coverage     branches 99.52 % (1,436 of 1,443)                90 %
mutants      all 29 of 30 caught (2 others proved equivalent) 26 of 30
mutants      control 18 of 20 caught                          14 of 20
============ ================================================ ===========

The uncovered points are in the equalizer (a saturation of the estimate and
four arms of its update arbitration) and one saturation arm of the FFT, as
the run's ``coverage/uncovered.txt`` lists them. In the read-back logic,
mutants 91 (``u_regs.rb_request`` inverted), 105 (``'!rb_request'`` inverted
in the canceller's answer) and 109 (a lane's ``pass_busy`` stuck at 0) were
caught, ``mutants.csv`` naming ``readback_select`` as the run. An earlier function run on commit
81a57ac, whose bench differs only in what the latency and traffic summary
lines print, gave the same figures and survivors.

The ECO's whole sign-off in the clean run of the release 1.1 commit c67f7a4,
whose RTL change also keeps the canceller's target and whose bench has the
same-lane trials, gave the same coverage (99.82% and 99.52%), the same
mutant figures (29 of 30 and 18 of 20) and the same three survivors
(``runs/signoff.rst``, section Release 1.1).

The three survivors are those of release 1.0.1 with the same text: 12 and 92
as before, and 108, the mutant that release 1.0.1 numbered 107 (the ECO's
change draws one more mutant ahead of it). They stay listed for the reasons
in "Mutants" and "Survivors 12, 92 and 107" above: 12 and 92 are equivalent
at the ports, 92 by proof on its unit with the canceller's sweep, 12 by the
argument and the probe; 108 needs an upper carrier to meet the update pass,
which no port sequence reaches.

Not done or weak
~~~~~~~~~~~~~~~~

* The fall of ``readback_done`` and every answer are known at the ports to
  two core edges (see "How a read-back is timed"); a lane answering on E + 8
  and one answering on E + 9 look alike.
* The equalizer's own very-edge case (its word arriving on E2 + 2) is not
  swept; it is met by chance in traffic, where two pairs found the word
  held past E2 + 1. No lone equalizer read-back was seen answering after
  E + 7.
* Equalizer words read during the symbol are checked against the words
  before and after it; the words before are all zero, since it is the first
  symbol after the sweep.
* A lane word field past 63 is not tried; the specification does not say
  what it reads, and the model keeps it a timing ambiguity.
* gatesim was not run here.

Wording of the ECO bench patch
------------------------------

We read every added line of ``eco/tb.patch`` against the team's style for
code and changed its wording only, then made the patch again with ``diff -u``
from the frozen bench. The changes are 36 comments (long block comments cut
to what the code does not show, release tags and a document cited by file
name taken out, ``READ-BACK RULE OF RELEASE 1.1: THE RUNS`` now ``READ-BACK
RUNS``), 17 message strings that strung facts along with semicolons or
colons, three local names (``sel_a``, ``sel_b`` and ``sel_read`` are now
``selection_a``, ``selection_b`` and ``selection_read``) and 11 blank lines
between steps. One error of ``readback_select`` on the frozen RTL, before and
after::

    ERROR 488622.822 ns [lane 0 waiting, second write with E2+2 on pass end -11] lane 0 waiting, second write with E2+2 on pass end -11: lane 0 word 32, then lane 0 word 48 (wstrb 1111) 48 axil_aclk cycles later: READBACK_LO reads d9a138af on core edge E2+15; held 80007fff, first word d9a138af (dropped), second aa7f7fff
    ERROR 488622.822 ns [lane 0 waiting, second write with E2+2 on pass end -11] lane 0 waiting, second write with E2+2 on pass end -11 (lane 0 word 32, then lane 0 word 48 with wstrb 1111 after 48 axil_aclk cycles): READBACK_LO reads d9a138af on core edge E2+15, where the held word is 80007fff, the first d9a138af (dropped) and the second aa7f7fff

Without comments, blank lines and strings, and with the old names put back,
the two patched benches are the same code. The runs before were on commit
cdd0204 and those after on ec8b2db with the new patch, which have the same
RTL, bench, model, other patches and bench script:

========================== ==================== ====================
make target                before               after
========================== ==================== ====================
``make eco-bench``         11 passed, 0 failed  11 passed, 0 failed
``make eco-bench-frozen``  pass, 3 runs fail    pass, 3 runs fail
========================== ==================== ====================

On the frozen RTL, ``axil_collisions`` and ``readback_egress`` failed with 3
errors each and ``readback_select`` with 23, at the same simulation times
before and after. Every other log line of both targets carries the same
numbers, except the bench line that the final ``$fatal`` reports, which is
two lines earlier now. The 19 errors of ``readback_select`` recorded above
for commit de95995 predate the same-lane pass-end trials, which add the other
four. Log lines quoted in the sections above keep their old wording.
