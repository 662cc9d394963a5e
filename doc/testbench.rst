.. ===========================================================================
.. testbench.rst : top-level testbench, its runs and what they leave out
.. ===========================================================================

==========================================
Kandy-DDC testbench
==========================================

1 Design
========

The testbench ``ddc_tb`` drives the ports of ``ddc_top`` only. It holds no
reference into the design, uses no DPI and writes no file. Every lane
output is compared bit for bit with the reference model
``ddc_model_pkg``, which computes each band from the captured pairs with
the formulas of the specification, sections 5.1 to 5.8, and forms each
polyphase output from the four rows of its coefficient set in the tap
layout of section 7.

The bench follows the top divider through lane_clk alone. After every
release of rst_fs_n the four-cycle sync holds lane_clk low for at least
four clk_fs cycles, and the rise that ends this stretch is the edge at
which the top counter steps to 0. From there the bench counts clk_fs
edges, so every captured pair carries its frame and pair index
(section 5.9), and lane_valid must be high only in the lane_clk cycle of
phase 0. Inputs are driven on the falling edge of their clock, and
outputs are sampled there.

Three quantities are not given as numbers in the specification and are
settled by matching: the lane latency in whole frames (0 to 9 tried), the
frame that a strobe reaches (the frames during the CMD write and the
three after it) and the output frame from which a SET write applies.
Each is settled on the outputs before the next unknown can act, and a
later mismatch steps back to the next candidate of an earlier one. The
latency and a strobe frame are fixed only when no second answer matches
the whole run of outputs, so a run whose outputs are too even to tell
them apart fails. Once fixed, every later output must match exactly.

2 Runs
======

Each run is one plusargs entry; the sign-off bench appends
+period_ns=0.888889 and clk_cfg runs at 10 ns with a start offset of
3.217 ns. The runs and their checks are given in the following table.

==================  ==========================================================================
Run                 Checks
==================  ==========================================================================
+test=workload      Four bands with their own frequency words, sets 3, 10, 17 and 24, tones,
                    blanking on band L5 with 2% overrange flags; 259 outputs on every lane
                    against the model; prints the throughput figure
+test=reset_fs      rst_fs_n for 300 ns in traffic and a 2 ns pulse: lanes quiet and att_word
                    32 through the reset, divider wrap at least 64 clk_fs cycles after the pin
                    rises, cfg_err = 1 for an access in the first clk_cfg cycle after the
                    release, reset values, bands stopped, restart on the kept SRAM rows
                    against the model with the NCO at phase 0
+test=reset_cfg     rst_cfg_n in traffic: lanes against the model straight through it,
                    configuration kept, an access in the first clk_cfg cycle after the
                    release acknowledged no sooner than 32 clk_cfg cycles later with its own
                    data; a one-cycle rst_cfg_n during a read, followed by a read of another
                    register that must return that register's value
+test=cut_access    LANE_SEL write cut by rst_fs_n (cfg_err = 1, reset value afterwards and
                    ten frames later); staging reachable and other accesses refused while the
                    sample side is in reset; row writes cut by rst_cfg_n and by rst_fs_n, one
                    and several cycles into the command, each row afterwards old or new
+test=run_set       Start and stop of two bands, restarts, a SET change on a running band;
                    every output from one set, start and stop frames against the RUN writes
+test=resync        DIVTEST slip of band L5, resync, STATUS.slip of the slipped band only,
                    write-one-to-clear, lane 2 back to one output a frame in phase 0, band L2
                    against the model throughout, restart of band L5 against the model
+test=strobe        Armed strobe before the start, two PHASE writes (the last one loaded), a
                    frequency change without a phase, NCO_STAT, pending FREQ and PHASE reads,
                    resync and strobe written together with no slip reported
+test=agc           Manual word with fast attack off, loop start from the manual word, fast
                    attack at the pins exactly two edges after the flag's capture, a 30-cycle
                    overload giving one step, the hold-off edge at 32 and 33, saturation at
                    63, AGC_WORD, window steps toward the target against the model occupancy,
                    AGC_HIST7 against the model, fast attack and window step in one cycle
+test=registers     ID and every reset value, unnamed bits, unmapped addresses and writes to
                    read-only registers (cfg_err = 1, cfg_rdata = 0, no effect), COEF_CMD to a
                    running band refused with its row unchanged, LANE_SEL set to 0x1B, 0x00
                    and 0x9C with all lanes against the model
==================  ==========================================================================

Every run also checks, from the first divider wrap on, that no lane_clk
period is shorter than four clk_fs cycles, that lane_clk stays in step
with the counter outside a reset, that lane_iq is 0 while lane_valid is
low, that cfg_ack is high for exactly one clk_cfg cycle and only for an
outstanding request, and that every access is acknowledged within 400
clk_cfg cycles. A watchdog ends a run after 60 us of simulated time. A
run passes when its last line is BENCH PASS. Every failure prints a
line that starts with BENCH FAIL and gives the time, and for a lane
mismatch the lane, the frame, the seen and the model nibble and the
hypothesis that matched longest.

3 Figure
========

The workload run prints ``FIGURE lane_fs_cycles_per_sample``, the mean
number of clk_fs cycles between valid outputs of a lane over its whole
run of outputs, the largest over the four lanes. The specification
requires 16. The results of every run on the RTL at commit 55dc1a3,
built with Verilator 5.046 as the sign-off bench builds it and run with
seed 1, are given in the following table. Seeds 2, 3 and 7 also pass
every run.

==================  ======  ========  ======================================
Run                 Result  Run time  Settled by matching
==================  ======  ========  ======================================
+test=workload      pass    0.23 s    latency 3 frames, figure 16.000
+test=reset_fs      pass    0.10 s    latency 3 frames
+test=reset_cfg     pass    0.07 s    drain 39 clk_cfg cycles
+test=cut_access    pass    0.08 s    every cut row new
+test=run_set       pass    0.08 s    latency 3 frames
+test=resync        pass    0.06 s    latency 3 frames
+test=strobe        pass    0.11 s    three strobe frames
+test=agc           pass    0.03 s    window step 8 edges after capture
+test=registers     pass    0.21 s    latency 3 frames
==================  ======  ========  ======================================

4 Checks seen to fail
=====================

Each class of check was seen to fail once on a wrong expectation, in a
scratch build of the bench and model with one expectation altered at a
time. The cases are given in the following table.

============================================  ==================  =================
Altered expectation                           Run                 Outcome
============================================  ==================  =================
Halfband 1 with one extra tap                 +test=workload      BENCH FAIL
Polyphase phases taken in reverse order       +test=workload      BENCH FAIL
Requantizer step on count equal to target     +test=workload      BENCH FAIL
Strobe ignores an armed phase                 +test=strobe        BENCH FAIL
Fast attack one edge after capture            +test=agc           BENCH FAIL
LANE_SEL reset value 0xE5                     +test=registers     BENCH FAIL
Drain of 45 clk_cfg cycles                    +test=reset_cfg     BENCH FAIL
Shortest lane_clk period of five cycles       +test=workload      BENCH FAIL
Run that never ends                           +test=workload      BENCH FAIL (watchdog)
============================================  ==================  =================

The model itself was compared once, outside the bench, with a direct
implementation of the formulas of sections 5.2 to 5.8 (including the
polyphase sum over g[j] rather than rows) on 640 random pairs with
blanking, an armed and an unarmed strobe and extreme taps; all 35
outputs, their thresholds and nibbles agreed.

5 Not checked
=============

The following are not checked, or are checked more loosely than the
specification states:

* The exact frame at which a band starts or stops. The first output must
  come at least one frame after the RUN write began and at most four
  frames after its acknowledge, and the last output of a stopped band
  must fall between two frames before the write and one frame after its
  acknowledge, because the port timing of run is not given.
* The lane outputs of a band between a DIVTEST write and its restart.
  The specification does not give the state of the requantizer and delay
  line after the two-cycle divided-clock reset, so only the cadence of
  the realigned lane is checked, and the band is compared again after a
  stop and start.
* The edge at which a LANE_SEL write reaches the lanes. Outputs from the
  write to two frames after its acknowledge may come from the old or the
  new band; outputs with no model value for either are counted and
  printed as unchecked.
* cfg_err on a row write cut by rst_fs_n whose acknowledge arrives within
  three clk_cfg cycles of the pin falling, before the reset status can
  reach the port; such a write must have stored the new row.
* CMD_STAT pending bits, which clear within a frame and cannot be seen
  through the register port; the value read after reset only.
* A STATUS.slip clear that meets a new slip, reads of the write-only CMD
  and DIVTEST, and the value of COEF_CMD after rst_cfg_n.
* Effects of writes to unmapped addresses on other registers.
* The latency of a window step (measured, 8 edges after the window's
  last capture, and required only to land within 10 edges).
* Scan and test mode: test_mode and scan_en are held at 0 and scan_out
  is not read.
