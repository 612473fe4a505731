Design review
=============

The plan was reviewed against the requirements before design work. Each row
gives a case that failed on the plan as first written, its severity, the fix
now in the
specification (``doc/plan.rst``, ``doc/interface.rst``), and the test or run that
covers it. A second set of cases (S1 to S5) came from a later reading of the
plan and the requirements.

Bench runs are named as in ``tb/fallow_fac_tb.sv`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Replica lines of 34 positions, each lane passing on its last one, leave
       no tap at delays 32, 33, 66, 67, 100 and 101, and the filter centre
       (about 66) falls in a hole.
     - medium
     - Lane ``l+1`` loads position 0 from lane ``l`` position 31 through a
       boundary register on the free-running clock. Positions 32 and 33 are a
       local copy of the next lane's 0 and 1. Taps are contiguous,
       ``32 * NUM_LANES`` of them.
     - Bit-exact comparison with the model in every model-driven run. The
       workload channel puts the neighbors' second path on a lane boundary.
       The same check at ``NUM_LANES`` 2 and 5 is a project test outside the
       sign-off bench.
   * - R2
     - An ``axil_aresetn`` edge just before a core edge clears strobe, address
       and data flops at different times, so a partly cleared write lands.
       ``fe_aresetn`` clearing the FIFO read side mid-cycle can put the delay
       and neighbor paths a sample apart, and a Gray pointer can jump.
     - high
     - A reset clears asynchronously only flops of its own domain. Write
       request, address and data have no asynchronous clear. Another domain
       sees a reset through a two-flop synchronizer. The read side flushes by
       copying the synchronized write pointer.
     - ``reset_phases`` (each reset in each phase of a write and of a FIFO
       transfer) and ``reset_fe``. Sign-off's ``crossings`` check on the
       routed netlist traces each reset through its synchronizer
       (``runs/signoff.rst``).
   * - R3
     - The delay SRAM holds X after core reset, every coefficient update takes
       an X operand in slot 2, and every soft symbol after it is X.
     - high
     - The initialization sweep clears the delay SRAM with the others, in the
       same 512 cycles.
     - ``reset_core`` from a random start state, and the four-state
       simulation in ``tests/xcheck``.
   * - R4
     - A one-cycle AXI4-Lite strobe is taken on two core edges, so a clear can
       act twice, and a short core pulse can be missed by the slower clock.
     - medium
     - Each write toggles a request bit and the core makes one strobe from the
       change. Core events are sticky levels. The cycle on which a write acts
       and the outcome of a clear against an event are in
       ``doc/interface.rst``.
     - ``axil_collisions``.
   * - R5
     - A 20,000-cycle run is 117 samples, too short to show whether a reset
       kept or cleared the coefficients, since the first soft symbol after it
       leaves about 382,000 cycles later.
     - medium
     - Coefficient and estimate read-back over AXI4-Lite lets a short run tell
       kept from cleared. One long run per reset compares soft symbols with the
       model. A symbol is 2,160 x 171.33 = 370,080 core cycles.
     - ``reset_phases`` (read-back), ``reset_core`` (from a random start
       state), ``reset_fe``, ``reset_both``: each runs one symbol after its
       reset and reads back coefficient, estimate and reference words. After
       a core reset that symbol's soft output is zero, since the estimates
       start cleared, so the read-back carries the check there. Run times
       are in ``runs/bench.rst``.
   * - R6
     - Clocking an SRAM 0.6 ns early spends the whole skew limit once OCV is
       applied, and setup does not need it. Hold into the SRAM pins does: 0.85
       to 1.06 ns against about 0.4 ns of clock-to-output.
     - high
     - Each SRAM is clocked from the leaf level of its own pin registers with
       no offset. Hold into SRAM pins is padded with delay cells in the pin
       band. ``A_BM`` is tied high.
     - ``make check-clocks`` (insertion and skew over every sink, SRAM clock
       pins included, both modes and all corners) on the routed database in
       CI, and sign-off's hold slack on the SRAM pins at every corner
       (``runs/routing.rst``, ``runs/signoff.rst``).
   * - R7
     - With 40 um halos the SRAMs take 2.14 mm2 of a 2,850 x 1,900 um core,
       the cells come to 74 to 77% after the tree and repairs, and the lane
       field sits at 92% while the east column is at 16%.
     - high
     - 62% utilization is held on the routed database, giving a core of about
       3,120 x 2,080 um. EQ0 and EQ1 move to a third macro row, so the lanes
       get the full width. The floorplan script reports region densities
       (at most 70%).
     - Floorplan-target script in CI on every placed run, and again on the
       routed database (``make check-utilization``). The later three-lane
       floorplan replaced the third macro row (T1).
   * - R8
     - Without a full-adder cell a 16 x 16 product is 900 to 1,200 cells, so
       the FFT and an equalizer that combines a carrier a cycle are 6,000 to
       16,000 cells over their budgets.
     - medium
     - The equalizer takes one carrier every four cycles with one complex
       multiplier and one squarer. Budgets are 13,000 cells for the FFT and
       6,000 for the equalizer. The first synthesis sets ``NUM_LANES``.
     - Per-unit counts of the first synthesis in ``runs/``, and
       ``FIGURE fft_busy_cycles`` in the workload.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At step sizes that keep misadjustment below 1% (2^-14), an update
       ``mu e x`` is below half an LSB of a 16-bit coefficient, so rounding
       leaves every coefficient at zero and truncation drifts. A bit-exact
       model does the same, so comparison alone cannot show it.
     - high
     - Stochastic rounding with a per-lane LFSR dither, identical in the
       model. The depth is checked against a floating-point LMS.
     - ``scripts/check_cancellation.py`` and bit-exact comparison in every
       model-driven run.
   * - S2
     - After an odd number of writes a core-only reset clears the core's copy
       of the request bit but not the bit itself, so the last write is
       replayed after release. An axil reset that clears the request bit does
       the same.
     - medium
     - During either reset, and until both domains have left it, the core's
       copy follows the request bit with the strobe suppressed.
     - ``axil_collisions`` (each reset after an odd and an even number of
       writes).
   * - S3
     - With collection ending exactly at the next boundary, a boundary one
       sample early either cuts the collection short or restarts it, and a
       symbol is lost about every 23 symbols at 20 ppm.
     - medium
     - A started collection always takes 2,048 samples. A separate counter
       times the next guard interval.
     - ``boundaries`` (spacing of 2,159 samples, a too-early boundary, a
       guard restart and a missing boundary) and ``backpressure`` (spacing of
       2,161 samples).
   * - S4
     - A ring of 245 words cannot hold two symbols of 126 words, and nothing
       said whether the equalizer overwrites unread soft symbols or stalls the
       FFT.
     - medium
     - Room for a whole symbol is checked before each readout. A symbol that
       does not fit is dropped whole, estimates are still updated, and the
       loss is reported in ``STATUS``, ``DROP_COUNT`` and ``sym_tuser``.
     - ``backpressure``.
   * - S5
     - ``core_rst_n`` reaches the other domains through synchronizers, so
       ``fe_tready`` and the AXI4-Lite readies stay high for two or three
       cycles after the core is already in reset, and a transfer can be
       accepted and lost.
     - medium
     - ``core_rst_n`` first closes the ports, and the core's own reset asserts
       only when their closed state has come back. The minimum reset length
       covers that handshake.
     - ``tests/reset_order`` (``tools/reset_order.sh``, in CI), a bench that
       looks inside the block, since a beat taken in the window would be
       cleared by the same reset and no port-level run can tell the two
       apart. It pulses ``core_rst_n`` 120 times at stepped phases against
       both port clocks while both ports are busy, and checks that no
       handshake completes with the core reset asserted and that both ports
       read closed before it asserts. With the wait for the ports taken out
       of the RTL it fails.

Review of the three-lane plan
-----------------------------

The first synthesis moved the plan to three lanes, a filter span of 96 taps
and one row of lanes along the south edge. That plan was reviewed in the same
way, from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Worked from the area per cell, the east column (three macro rows, the
       FFT and equalizer channels, the error strip and lane 2) comes out 120
       to 180 um taller than a 3:2 core at 62%, while the west column has
       about 0.5 mm2 unused.
     - high
     - The floorplan script sizes the core from the measured cell area and
       grows it until the stack and the lane row fit. At three lanes it gave
       a 2,959 x 1,973 um core (6.05 mm2 die) and placed with every region
       under 70%.
     - ``scripts/check_floorplan.py`` in CI (utilization window and region
       densities). Column heights are not checked on their own.
   * - T2
     - ``axil_collisions`` and ``reset_phases`` ran with no samples, so no
       counter met a clear, the lane SRAMs were never busy for a read-back,
       and coefficient read-back after an fe or axil reset read zero whether
       kept or cleared.
     - medium
     - Both runs stream samples before the meetings and resets they check.
     - ``axil_collisions``, ``reset_phases``.
   * - T3
     - ``config_changes`` compared one symbol after its core reset, whose soft
       output is all zero, so a wrong step size or source went unseen.
     - medium
     - The changes land during a second symbol's collection, and coefficient
       and reference words are read back after each.
     - ``config_changes``.
   * - T4
     - A second ``READBACK_SEL`` write while a lane read-back waits for its
       SRAM left open whether the first request could still overwrite the
       data later.
     - medium
     - A ``READBACK_SEL`` write cancels a read-back still pending, so only
       the memory named last answers, when it comes at least four
       ``axil_aclk`` cycles after the one before. At the slave's least spacing
       of three cycles an idle lane's answer still lands, and the equalizer
       never cancels its own. The interface specification states this as a
       known limitation, and software waits for ``readback_done``.
     - ``axil_collisions`` (three back-to-back cases at three and four
       cycles).
   * - T5
     - The delay unit hands ``r(n)`` over in slot ``n`` but the error unit
       uses it in slot ``n + 1``, after ``r(n + 1)`` has arrived, which invites
       a one-register error unit that is one sample off.
     - low
     - The unit boundary table says the error unit keeps ``r(n)`` until it is
       used. The RTL keeps it.
     - Bit-exact comparison in every model-driven run.
   * - T6
     - The clock-tree stage's setup margin (0.15 ns) cannot cover the 0.6 ns
       that the synthesis row says is lost between the tree and global route.
     - low
     - Each margin is set from the slack that the stage loses to the next
       stage's first timing, read the same way for all four stages, before
       the next stage's own repair. On the release 1.0.1 layout the tree
       lost 0.24 ns at the 95th percentile to global route and global route
       0.06 ns to extraction, against margins of 0.25 and 0.10 ns.
     - ``make stage-losses`` and ``runs/margins.rst``. Every stage is within
       its margin, synthesis included (0.17 ns against 0.20 ns).
   * - T7
     - The core centre, where the planned H-tree would start, falls on an
       equalizer SRAM, and the east arm runs over macros.
     - low
     - The tree is a placed trunk of drive-16 buffers from the southwest
       corner to the core centre's nearest free row, with the tree builder
       below it bounded in skew. An H-tree was tried and gave more spread.
     - ``make check-clocks`` on the routed database in CI
       (``runs/routing.rst``).

Review of ECO 1
---------------

The read-back rule of release 1.1 (``doc/interface.rst``, section When
requests meet) and the RTL change were worked through, cycle by cycle, by a
reviewer who had no part in the change, with the requirements, the plan and
the change in hand. Cases worked and found right are listed as well, so that
the record shows what was covered. Bench runs are those of the ECO's patched
bench (``eco/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - case
     - severity
     - fix
     - covered by
   * - E1
     - The same lane named again, the second write taken on the edge on
       which the lane reaches pass cycle 132, so that the older read leaves
       the SRAM. The canceller drops the older answer on E + 4 but clears
       its target with it, and the new word, read on time, is never passed
       on. ``readback_done`` stays low until the next write.
     - high
     - The canceller clears the target only for an answer that it passes on
       (``readback_answer && !(|readback_request)``).
     - ``readback_select``, pass-end sweep with the same lane named second
       (23 offsets). It fails on the change without the fix (offset -8, "the
       memory named second never answered").
   * - E2
     - An older answer on E + 1 (an idle lane at a spacing of four, an
       equalizer at three or four) still sets ``readback_done`` for one core
       cycle and loads its word before the write clears the bit on E + 2,
       against the first wording's "cancels every read-back that it finds in
       flight".
     - low
     - The rule now cancels every read-back not answered by E + 1 and says
       that such an answer is loaded for one cycle. A read issued after the
       write's response never sees it.
     - ``readback_select``, lane then missing memory at four cycles, with
       STATUS read on the write's edge.
   * - E3
     - The register map said that a missing memory "leaves readback_done
       low", though the write clears a bit that may be high. The reset
       bullet said "cancels" where an answer that arrives while the ports
       close is loaded and then cleared by the reset.
     - low
     - Both notes reworded to what the RTL does.
     - ``readback_select``, every missing memory number, and core resets
       alone on a waiting lane, an idle lane and EQ1.
   * - E4
     - The interface gives no edge at which a register read samples the
       core. A STATUS read taken on E + 8 already sees a lane answer of
       E + 9.
     - none
     - The sampling edge is stated next to the read-back rule.
     - ``readback_select``, idle answer windows (lane seen on E + 8 to
       E + 9).
   * - E5
     - The equalizer's latest answer, E + 9, rests on no side being held for
       more than three cycles in a row. By the RTL the longest hold is a
       carrier or update write, a ring write or update read, and a delayed
       egress read. Measured in the workload with ``sym_tready`` patterns,
       no hold of four was seen, but no read-back was timed into the start
       of a three-cycle hold.
     - none
     - None. E + 9 itself has not been observed.
     - ``readback_egress`` (213 equalizer read-backs against egress, none
       after E + 9). Listed as a weakness in ``runs/bench.rst``.
   * - E6
     - Pairs of writes at three to ten cycles over every pair of memory
       kinds, the same lane twice and EQ0 to EQ1 included; older words on
       E + 2 and later; missing memories after an older read-back in
       flight; lane answers from E + 9 to E + 141; ``axil_aresetn`` alone
       from E to E + 8; writes with partial or no strobes.
     - none
     - None needed.
     - ``readback_select`` and ``readback_egress`` (pairings at every
       spacing, pass-end sweep, missing memories, strobes, resets).
   * - E7
     - The frozen bench's ``axil_collisions`` expects the release 1.0.1
       rule (a lane word arriving after a missing memory is named).
     - medium
     - The patched bench expects the new rule there.
     - ``axil_collisions`` of the patched bench.
