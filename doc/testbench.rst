.. ===========================================================================
.. testbench.rst : top-level testbench, its runs and what they leave out
.. ===========================================================================

==========================================
Kandy-DDC testbench
==========================================

1 Design
========

The testbench ``ddc_tb`` drives the ports of ``ddc_top``, or of
``ddc16_top`` on the 16-tap part, only. It holds no reference into the
design, uses no DPI and writes no file. Every lane output is compared bit
for bit with the reference model ``ddc_model_pkg``, which computes each
band from the captured pairs with the formulas of the specification,
sections 5.1 to 5.8, and forms each polyphase output from the four rows
of its coefficient set in the tap layout of the specification, section 7.
The sizes of the part come from the model package (section 7).

The bench follows the top divider through lane_clk alone. After every
release of rst_fs_n the four-cycle sync holds lane_clk low for at least
four clk_fs cycles, and the rise that ends this stretch is the edge at
which the top counter steps to 0. From there the bench counts clk_fs
edges, so every captured pair carries its frame and pair index
(section 5.9), and lane_valid must be high only in the lane_clk cycle of
phase 0. Inputs are driven on the falling edge of their clock, and
outputs are sampled there.

The frames at which a RUN write, a DIVTEST skip, a resync and (in release
1.1) a CTRL write act are given in the Kandy-DDC interface, sections 3.3
and 7, counted from the frame and top count at the clk_cfg edge that
raises cfg_ack, and are checked there (sections 2.6 to 2.9). Three
quantities are not given as numbers in the specification and are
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
                    register that must return that register's value; a read, a write, a row
                    write and a held read cut by a rst_cfg_n of two cycles, with no cfg_ack
                    inside the drain (section 2.14)
+test=cut_access    LANE_SEL write cut by rst_fs_n (cfg_err = 1, reset value afterwards and
                    ten frames later); staging reachable and other accesses refused while the
                    sample side is in reset; row writes cut by rst_cfg_n and by rst_fs_n, one
                    and several cycles into the command, each row afterwards old or new;
                    reads and row commands across a 3.7 ns rst_fs_n pulse (section 2.14)
+test=run_set       Start and stop of two bands, restarts, a SET change on a running band;
                    every output from one set, start and stop frames against the RUN writes
                    (section 2.6); after a reset, the requantizer near its threshold
                    (section 2.1)
+test=resync        DIVTEST slip of band L5, resync, STATUS.slip of the slipped band only,
                    write-one-to-clear, the lane of band L5 from the skip to its stop against
                    the interface (section 2.7), band L2 against the model throughout,
                    restart of band L5 against the model
+test=strobe        Armed strobe before the start, two PHASE writes (the last one loaded), a
                    frequency change without a phase, NCO_STAT, pending FREQ and PHASE reads,
                    resync and strobe written together with no slip reported
+test=agc           Manual word with fast attack off, loop start from the manual word, fast
                    attack at the pins exactly two edges after the flag's capture, a 30-cycle
                    overload giving one step, the hold-off edge at 32 and 33, saturation at
                    63, AGC_WORD, manual words 21 and 42, hold-off lengths 0, 1, 5, 17 and
                    100, the loop from 33 across 32 in both directions, window steps toward
                    the target against the model occupancy, AGC_HIST7 against the model, fast
                    attack and window step in one cycle, the floor at 0, every att_word bit
                    seen at 0 and at 1
+test=registers     ID and every reset value, unnamed bits, every band's QWIN, QTARGET, QSTEP,
                    QTHR_INIT and FREQ at full width after writes to its other registers,
                    unmapped addresses and writes to read-only registers (cfg_err = 1,
                    cfg_rdata = 0, no effect), COEF_CMD to a running band refused with its
                    row unchanged, LANE_SEL set to 0x1B, 0x00 and 0x9C with all lanes
                    against the model
+test=reset_phase   rst_fs_n pulses of four clk_fs cycles at top counts 0, 1, 2 and 3 while
                    all four bands run, band L1 one count ahead after a DIVTEST skip before
                    each pulse (section 2.3); every band against the model from each start,
                    band L1 up to its DIVTEST write, bands L2, L5 and E6 with an output in
                    the frame before each pulse, all four bands after the last restart
+test=nco_carry     FREQ = 0x7FFFFFFF and 0xFFFFFFFF with six armed phases below 512 on all
                    four bands, so that the carry of every sample-1 sum runs through the
                    NCO adder's propagate terms until the accumulator wraps (section 2.8);
                    every lane against the model
+test=qinv          Release 1.1 only. QINV set and cleared on each band in traffic, blank and
                    QINV in one CTRL write, CTRL read-back, band E6 stopped with QINV at 1,
                    rst_fs_n at top counts 11 and 10 with an access in the first clk_cfg
                    cycle after the release; every lane against the model at the frames of
                    the interface (section 2.9)
+test=qrail         Release 2.1 on, alone or within qinv_qrail. The requantizer loop on both
                    bounds of every band, STATUS.QRAIL set by clamped steps only, read and
                    cleared at the edges of the interface, slip and QRAIL cleared apart, a
                    DIVTEST skip and resync on the bound, rst_fs_n in traffic; every lane
                    against the model (section 2.10)
+test=qinv_qrail    Release 2.1 on, in place of qinv in the run list. The qinv run and then
                    the qrail run in one simulation, each from its own power-on with the
                    bench state of the first cleared (section 2.11)
==================  ==========================================================================

2.1 Requantizer near its threshold
----------------------------------

The second half of the run_set run drives small noise (samples of -15 to
15) into all four bands, each with two coefficient sets. Taps drawn from
-2 to 2 keep every polyphase sum within a few hundred of 0, so z is 0 or
-1 and the sign bit depends on the low bits of every product. Taps drawn
from -1000 to 1000 keep z within a few steps of the threshold. Bands L1
and L5 start on the small taps and bands L2 and E6 on the larger ones,
and a SET write while the bands run swaps them. The requantizer settings
are given in the following table.

======  ====  =======  =====  =========
Band    QWIN  QTARGET  QSTEP  QTHR_INIT
======  ====  =======  =====  =========
L1      0     1        1      0
L2      1     1        1      2
L5      0     1        1      0
E6      2     2        3      5
======  ====  =======  =====  =========

QWIN = 0 must act as a window of one output (Kandy-DDC interface,
section 4.3), so the threshold of bands L1 and L5 moves after every
output. Every output is compared with the model. After the stop, QTHR of
each band must read the model threshold after that band's last output.

2.2 Attenuator word and hold-off
--------------------------------

In the agc run the manual words 21 and 42 (each bit at both levels) are
checked at the pins. For each hold-off length H of 0, 1, 5, 17 and 100,
the loop is restarted from a manual word below 32 with a step of 1, and
flags are captured at edges E, E + H and E + H + 1. The word must rise
by one two edges after E, hold through edge E + H + 2, and rise again
at edge E + H + 3. The window loop then starts from 33, so quiet windows
take it below 32 and loud ones back above it. At the end the loop starts
from 1 on quiet input and must hold 0 for two whole windows. Over the run
every att_word bit must have been seen at 0 and at 1.

2.3 Reset at every divider step
-------------------------------

frame_ok in ``band_clocks`` is a clk_fs register that the clk_q logic
reads under a hold exception, so it may change only at a step to an odd
count, and the band assertion on the clk_q inputs fails when it changes
at a clk_q edge. The band reset reaches frame_ok a fixed number of
clk_fs edges after rst_fs_n falls, and whether that edge is a clk_q edge
depends on the count at the fall. The reset_phase run therefore drops
rst_fs_n just after the falling edge at top counts 0, 1, 2 and 3 in turn,
each time while every band runs, so that frame_ok is high. Before each
pulse, a DIVTEST write to band L1 makes its counter skip one count, so
that band L1 is one count ahead of the top and the other bands, as in
the gate-level run in which a skip pending from the start had shifted
the band before its reset. Across the four pulses every band takes
its reset at each of the four steps of a clk_q cycle, one of them a clk_q
edge, whatever the depth of the reset path.

The four bands share one coefficient set, staged once per row and
written to every band. After each pulse the bands restart with their
reset settings, and every band is compared with the model. The outputs
of band L1 from its DIVTEST write to the next reset are not compared.

2.4 Checks in every run
-----------------------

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

2.5 Start of judging
--------------------

The divider counters have no reset and are aligned only by the sync at
the release of rst_fs_n (specification, section 3.2), and the gate-level
runs start every flip-flop, memory and bench variable from random values
or all ones. No output is therefore judged before the first reset has
acted. The instant from which each check applies is given in the
following table. After that instant every check keeps its full
strength, through later resets included.

=============================================  ===================================================
Check                                          Judged from
=============================================  ===================================================
lane_clk period of at least four cycles        The rise that ends the first sync stretch
lane_clk in step with the top counter          The rise that ends the first sync stretch
Divider wrap at least 64 cycles after the pin  Every release of rst_fs_n
Lanes: lane_iq, lane_valid phase, outputs      The rise that ends the first sync stretch
cfg_ack length and request                     The first divider wrap, while rst_cfg_n is high
Register reset values and ID                   The first access that the port accepts after the
                                               wrap (wait_ready)
att_word bits at 0 and 1                       The edge after the first divider wrap
=============================================  ===================================================

The clocks and resets of the bench take their start levels in their
declarations. An assignment in an initial block would give clk_fs a
falling edge at time 0 from an all-ones start, and the sampling process
would then run once before the run is set up and drive one pair more.
The model's coefficient rows start at 0, as do all other bench
variables that are read before a run writes them.

2.6 Start and stop frames
-------------------------

For every access the bench notes the frame A and the top count c that
hold at the clk_cfg rising edge that raises cfg_ack. It takes them from
the last clk_fs rising edge before that clk_cfg edge, at which it records
the count that the top counter steps to. The first and last output of
every run of outputs are then checked against the RUN write that started
or stopped the band, in frames of z (lane frame less the latency), as
given in the following table.

==========================  ======  ==================================
Output                      Frame   Other counts
==========================  ======  ==================================
First output after a start  A       A + 1 for c >= 14, both for c = 13
Last output before a stop   A - 3   A - 2 for c >= 13, both for c = 12
==========================  ======  ==================================

A run of outputs that a DIVTEST skip ends is not checked against a stop.

2.7 Divider skip and resync
---------------------------

In the resync run, band L5 skips a count and a resync realigns it. The
bench records the outputs of lane 2 in phase 3 as well as in phase 0. From
the DIVTEST write it takes the two edges W (28 and 27 edges before the
last clk_fs edge ahead of the acknowledge), and for each the skip at the
first step to 4p + 2 after W, which gives the frame K and the step p.
From the CMD write it takes the wrap frame X (A - 1 for c <= 8, A for
c >= 10, both for c = 9). The lane must then give exactly the outputs
of the Kandy-DDC interface, section 7, for one of these answers:

* phase 0 in every frame up to K, phase 3 from frame K (K + 1 at p = 3)
  to X - 1,
* in frame X the nibble of frame X - 1 again, none in frame X + 1, and
  phase 0 in every frame from X + 2 on.

The phase-0 outputs up to frame K are compared with the model as usual.
The output of frame K - 2 (K - 1 at p = 3) in phase 3 is compared with the
model in all four bits. The sign bits of the phase-3 outputs of frames
K + n on are compared with the model of frames one pair earlier, and the
sign bits of the lane outputs from X + n + 3 up to the stop with the
model, n being the history in whole frames (4 at TAPS = 32, 2 at
TAPS = 16, section 7.3).
The band is then stopped and restarted and compared in full. In the
bench check on top of commit 9a1cf91 the skip fell at p = 3 and the
resync was acknowledged at count 9, and 57 outputs were checked this way.

2.8 NCO carries
---------------

With FREQ = 0x7FFFFFFF or 0xFFFFFFFF, every bit of the sample-1 sum below
bit 31 either generates or propagates, and the accumulator falls by 2 a
pair. The nco_carry run arms phases below 512 whose bits 22 to 28 are 0.
Until the accumulator wraps, the carry of every sample-1 sum then runs
from its low bits through bits 9 to 21 into bit 22 and beyond, so every
propagate term of the adder above the phase's highest set bit carries
it. Over the last 16 pairs before the wrap the carry runs from bit 4
into bit 29. The run starts the four bands on their own frequency words,
changes to the carry words at the first of six strobes, and arms the
next phase while each window runs. Each phase lies half a turn from the
one before, so that the outputs show the frame of every strobe.

The carry words mix at 0 and at half the sample rate, where no tone of
the stimulus lies, so the tones are stopped once the bands run and the
outputs carry the stimulus noise alone, on which a wrong carry shows
best. On noise alone, though, the filtered outputs (|z| about 10 to 120)
stay below the threshold (180 to 400), the magnitude bits are 0, and a
strobe frame and the next often give the same nibbles, so the search for
the strobe frame found two that explain every output and failed the run.
Whether that happens depends on the random draw: the four-state simulator
and sign-off's simulator draw other numbers from one seed, and the run
failed in the first (five errors, 12 of 24 seeds) and passed in the
second at seed 1 (2 of 12 seeds pass there with registers started at
zero). The cause lay in the stimulus, not in the RTL. Since release 2.1
a DC level and a half-rate level of 8 each are added from just before
each strobe's CMD write until four frames later, every frame that the
strobe can reach, and the outputs between these bursts are noise again.
The run then passed at 48 of 48 seeds in both simulators, and no check,
tolerance or hypothesis range changed. Faults put into copies of the NCO
(a carry stopped after 16 bits, a carry into bit 22, 29 or 31 dropped)
were caught in every seed with the new stimulus, against 21 of 24 with
the old. ``make test`` runs nco_carry in the four-state simulator.

2.9 QINV (release 1.1)
----------------------

The qinv run belongs to release 1.1 and on. The testbench and the model
carry it in their sources. The model requantizes ~z for Q while QINV is 1,
so its threshold loop is the same at both settings. The checks are
taken from the Kandy-DDC interface, sections 3.3 and 5, as follows:

* QINV from the lane output of frame A on, and of frame A - 1 for
  c <= 3. At c = 4 the output of frame A - 1 may carry either value.
* blank from the pair captured 31 or 30 clk_fs edges before the last
  edge ahead of the acknowledge, the pair being settled by matching
  like a SET frame. Every lane output is compared in full.
* A stopped band gives no lane output with QINV at 1.
* After rst_fs_n falls at top count 11, every lane gives exactly one more
  output, in the next frame and with QINV as before the fall. After a fall
  at count 10 no lane gives one.
* CTRL reads 0 after rst_fs_n, and bit 1 reads back in the registers run.

The patch also records lane outputs while rst_fs_n is low, so that the
output after the fall is compared.

In the sign-off of the band's release 1.1 configuration on top of commit
9a1cf91 with the patches applied, all twelve runs passed, together in
3.9 s of simulator wall time. The qinv run took 0.43 s and about 11 us of
simulated time. Its 46 CTRL writes were acknowledged at every top count,
four of them at count 4, and every band gave its one output after the
fall at count 11 and none after the fall at count 10. The results of the
design, bench, coverage and mutant checks of both release 1.1
configurations are given in the following table.

========  =====  ========  ===========  ================  ================
Level     Runs   Lines     Branches     Mutants, all      Mutants, control
========  =====  ========  ===========  ================  ================
ddc_band  12     100%      99.7%        28 of 30 (93%)    18 of 20 (90%)
ddc_top   12     99.9%     99.5%        28 of 30 (93%)    20 of 20 (100%)
========  =====  ========  ===========  ================  ================

One drawn band mutant lies in the new logic, in the logic of
u_requantizer.qinv_held, and it is caught. At the top the qinv run
catches the divided_reset survivor of section 5.

2.10 QRAIL (release 2.1)
------------------------

The qrail run belongs to release 2.1 and on. The model's requantizer
marks every window whose step is clamped at a bound of T's range, and
the bench keeps the output frame s that ends each such window for every
run of outputs that it compares. The Kandy-DDC interface, section 4.3,
then gives the edge at which QRAIL is set, 16 (s + 2) + 5 in the bench's
edge numbering (16 times the frame plus the top count), with z[s] in lane
frame s + 3. A STATUS read returns the register after edge R - 1, and a
clearing write acts at edge W. R and W are 28 or 27 edges before the edge
at which cfg_ack rises, and a clamp at edge W keeps the bit set. Every
STATUS read of the run is judged against these edges, and a read that
either choice of R or W can explain is accepted with either value. Every
read must also have bits 31 to 2 at 0, and slip is compared wherever its
value is known.

For the lower bound QTARGET is 0x1FFF, above any count of a window, so
every window steps T down whatever the outputs are. T starts at
k * QSTEP + r with r below QSTEP, so that k windows take it down without
a clamp and the next one clamps. The bench chooses QWIN and the clk_cfg
cycle of the RUN write so that one access is acknowledged at count 0 of
frame s + 4, 0.76 to 0.95 of a clk_fs period after the edge, or at count
2, 0.05 to 0.74 of a period after it. By the 27.75 to 28.75 periods of
the interface, R - 1 or W is then the edge before the clamp's or the
clamp's own edge. Each placed access must come out as planned: a read
placed for QRAIL = 0 or 1 fails when the model's clamps make it another
case.

The parts of the run are given in the following table. QINV is 1 on
bands L2 and E6 from the lower-bound part on.

==========================  ============================================================================
Part                        Checks
==========================  ============================================================================
Skip and resync, band L5    QWIN 1, QSTEP 0x21, T on 0 from the second window. A QRAIL cleared after a
                            DIVTEST skip is set again, because the skip does not stop the loop. After the
                            resync slip reads 1 and QRAIL 1. A write of 2 clears QRAIL alone, and the loop,
                            restarted from QTHR_INIT = 24 * QSTEP with the output of frame X - 1, sets it
                            again. The band is then stopped. Writes of 0 and of 0xFFFFFFFC clear nothing,
                            1 clears slip alone, and 2 clears QRAIL, which stays 0 for eight frames.
Bounds held, every band     Two rounds of twelve windows with QWIN 1, each band once at 2^18 - 1 with
                            QTARGET 0 and once at 0 or stepping down. Cases: T held at 2^18 - 1 by a count
                            equal to QTARGET, T stepping down from 2^18 - 1, T held at 0 by a count of 2
                            equal to QTARGET, and QSTEP = 0 at 0. QRAIL must stay 0.
Lower bound, every band     Two starts per band. The first lands T exactly on 0 and places a read at count
                            0 of frame s + 4 (QRAIL = 0). The second places one at count 2 (QRAIL = 1).
                            After each, the band is stopped and QRAIL cleared and read as 0, and after the
                            first again four frames later. Band L5 adds a read at count 1 (either).
Clearing writes, all bands  QWIN of 5 or more, so the next clamp comes after the read that follows. A
                            write at count 0 of frame s + 4, late in the period, leaves QRAIL set, and one
                            at count 2, early, clears it. Band L2 adds a write at count 1 (either).
rst_fs_n                    All bands on the bound with QRAIL = 1, rst_fs_n for 300 ns in traffic, a
                            STATUS read in the first clk_cfg cycle after the release refused with
                            cfg_err = 1, STATUS of every band 0 after the reset, and QRAIL set again by a
                            start of band L1.
==========================  ============================================================================

The slipped band's lane is judged as in section 2.7. From the skip to the
wrap any window of band L5 may clamp, and one in every frame from K + 1
to X - 4 must. After the wrap the bench steps the loop from QTHR_INIT
itself, because the counts of the first windows are not defined. They
stay below QTARGET, so every window still steps T down.

The upper bound cannot be reached from the ports, so the upper clamp and
a step landing exactly on 2^18 - 1 are not checked. The largest z that
the widths allow is derived as follows.

* The halfband outputs that feed the polyphase filter are 13-bit signed
  (-4096 to 4095) and the taps are 16-bit signed (-32768 to 32767). A
  product therefore lies between -4096 * 32767 = -134,213,632 and
  (-4096) * (-32768) = 2^27.
* One output sums 32 products, from 8 multipliers in each of the four
  clk_q cycles of a frame, in a 34-bit accumulator. The sum lies between
  -4,294,836,224 and 2^32, so it never wraps.
* z is bits 33 to 15 of the sum, the sum divided by 2^15 and rounded
  down, so z lies between -131,068 and 2^17 = 131,072.
* The requantizer takes the magnitude of a negative z as its ones'
  complement (-z - 1), so no magnitude exceeds 2^17.

An upper clamp needs a count above QTARGET, so at least one magnitude of
the window must reach T, and it needs T + QSTEP > 2^18 - 1. QSTEP is at
most 255, so T must be at least 2^18 - 255 = 261,889, nearly twice the
largest magnitude. The count of any window with T above 2^17 is 0, so
T can only hold or step down there. In a four-state run of the
polyphase filter alone, with every sample at -4096 and every tap at
-32768, z reached 131,072, and with every tap at 32767 it reached
-131,068.

2.11 Combined qinv and qrail run
--------------------------------

The bench of a configuration holds at most twelve runs. From release
2.1 the qinv and qrail runs therefore share one simulation as
+test=qinv_qrail, which takes the place of +test=qinv in the run list.
+test=qinv and +test=qrail are still accepted alone, and the release 2.0
configurations keep +test=qinv.

The combined run is the whole qinv run followed by the whole qrail run,
and each starts from its own power-on, with rst_fs_n and rst_cfg_n low
together for 40 ns. Between the two the bench returns its run state to
its values at time 0, so that nothing the qinv part leaves can reach the
qrail part. The cleared state is listed in the following table.

==================================  ====================================================
State                               Cleared to
==================================  ====================================================
Register shadows and epoch events   reset values, every event list empty, STATUS
                                    accesses and clamp windows included
Predictions and clamp frames        empty, with the threshold after the last output
                                    unknown
Lane latency, skip and wrap frames  unknown, so the qrail part settles its own latency
Divider tracking                    unlocked, checks off until the first wrap after the
                                    release, reset window open with no release seen
Lane records                        every recorded lane output and lane cycle removed
Stimulus                            quiet input, no tones, no overrange flags (the qinv
                                    part leaves 4%), sample index 0
Run counters                        matched runs and unchecked outputs at 0
Reference model                     new band models and pair store on the shared
                                    sine table
==================================  ====================================================

The error count and the clock-edge counters are kept. The end-of-run
check that some run of outputs settled the latency is made for each part.
The watchdog is not raised. It stays at 60 us of simulated time, and the
combined run ends at about 39.7 us (the qinv part at 11.24 us).

2.12 Results of the qrail runs
------------------------------

On the RTL of release 2.1, +test=qinv_qrail passed in the four-state
simulator (seed 1) in 6.1 s of wall time with compilation. Its qinv part
printed the same lines as the qinv run alone. Its qrail part compared
1,551 lane outputs before the reset and 71 after it, and judged 60
STATUS reads (40 to read QRAIL = 0, 18 to read 1 and 2 either). The qinv
and qrail runs alone also passed, with logs unchanged from before the
combined run was added. The figures of this paragraph and of the tables
below are those of the bench before the clearing writes covered every
band (section 2.13).

In a local Verilator 5.046 build with the compile options of the
sign-off bench check (-O1, the long initial process compiled without
optimization), all twelve runs of the release 2.1 list passed. Their
processor times are given in the following table.

==================  ======  ========  ==============
Run                 Result  CPU time  Simulated time
==================  ======  ========  ==============
+test=workload      pass    0.47 s    9 us
+test=reset_fs      pass    0.30 s    6 us
+test=reset_cfg     pass    0.24 s    4 us
+test=cut_access    pass    0.22 s    5 us
+test=run_set       pass    1.97 s    15 us
+test=resync        pass    0.19 s    5 us
+test=strobe        pass    0.31 s    6 us
+test=agc           pass    0.19 s    4 us
+test=registers     pass    0.81 s    16 us
+test=reset_phase   pass    0.13 s    4 us
+test=nco_carry     pass    0.26 s    6 us
+test=qinv_qrail    pass    1.50 s    40 us
==================  ======  ========  ==============

The twelve runs took 6.6 s of processor time together (6.8 s of wall
time, one after another), against the 40 s that sign-off allows. The
qinv and qrail runs alone took 0.77 s and 1.41 s in the same build. The
combined run also passed with bench seeds 2 to 6 and from a random
start and an all-ones start of the simulator, each time ending at about
40 us.

On the RTL of release 2.0 the combined run failed with 18 errors in
both simulators, all in the qrail part, the first being
``qrail: band 0 STATUS read acknowledged at count 2 of frame 808 returns
QRAIL = 0, model clamps give QRAIL = 1``.

The hand mutants of the QRAIL logic are kept as patches in
``tests/cases/mutants`` and are run by ``make eco-qrail-hand-mutants``,
which applies each one to a copy of the patched RTL, runs
+test=qinv_qrail in the four-state simulator (seed 1) and compares the
outcome with the one listed in ``flow/eco_qrail.mk``. The first hand
edits were not kept, so the patches were written again from their
descriptions. The results on the bench and RTL of commit ceba78a, which
places both clearing writes on every band (section 2.13), are given in
the following table beside the error counts of the first bench.

========================================================  ===========================  ======  =====  ========
Mutant                                                    Patch                        First   Now    Outcome
========================================================  ===========================  ======  =====  ========
Set without the clk_req step qualifier                    qrail_set_no_step            4       6      caught
Clamp taken at every output, not at window ends           qrail_clamp_every_output     6       8      caught
Clear on bit 0 in place of bit 1                          qrail_clear_bit0             23      29     caught
Bit 1 read back as 0                                      qrail_read_zero              18      20     caught
Clamp also on a step landing exactly on 0 or 2^18 - 1     qrail_clamp_exact            7       7      caught
Clearing write wins over a clamp at the same edge         qrail_clear_wins             2       4      caught
Clamp in either direction, without the count's sign       qrail_clamp_no_sign          11      5      caught
STATUS bit 2 read back as QRAIL                           qrail_bit2_read              18      20     caught
Q sign never inverted by QINV                             qrail_qinv_never             33      37     caught
Clamp also on a step landing exactly on 2^18 - 1 only     qrail_clamp_exact_upper      none    none   survives
========================================================  ===========================  ======  =====  ========

Every caught mutant fails in the qrail part alone but the QINV mutant,
which fails 13 checks in the qinv part and 24 in the qrail part, where QINV is 1 on
bands L2 and E6. The clearing-write mutant now fails one read on every
band, the read after the write at the clamp's own edge, where the first
bench placed that write on bands L1 and E6 alone. Its first error is
``qrail: band 0 STATUS read acknowledged at count 4 of frame 1506 returns
QRAIL = 0, model clamps give QRAIL = 1``. The mutant that clamps without
the count's sign takes the clamp whenever the count differs from QTARGET,
and its five errors are reads of bands L2 and E6 that return QRAIL = 1
where the model gives 0. The survivor lies in the upper clamp, which no
input reaches (section 2.10). The target fails when an outcome differs
from the listed one, as it did with the survivor listed as caught. The
same target at 86fad56, on the size-selectable bench, gave the same
outcomes and error counts. A scratch build that left out the clearing
between the parts also passed, but its qrail part took the qinv part's
latency in place of settling its own and ran with the 4% overrange flags
of the qinv part.

The new QRAIL checks were seen to fail in three scratch builds of the
bench, with expectations altered together, each in its own check: the
latency of three frames, slip after the resync, the refused access after
rst_fs_n, the clamp edge one frame late, the placement of the accesses,
and the guards on QTARGET, on the rest of T and on the skip and wrap
frames. These builds were made on the qrail run alone and were not
repeated on the combined run.

2.13 Clearing writes on every band
----------------------------------

The bench first placed the two clearing writes of section 2.10 on bands
L1 and E6 only. The mutation run of sign-off's ``ddc_top-qrail``
configuration, in the ``make signoff`` run at d0b0fb6, drew rail_step
stuck at 1 in band L2 alone, and it survived: QRAIL then sets at every
clk_fs edge of the clk_req period after a clamped window's step, so the
write one edge after the step loses, which only that write shows. The
bench now places both writes on every band. The own case
``eco_qrail_bench_rail_step`` makes that mutant in a copy of the patched
RTL (band L2's instance alone) and must see the qrail run fail. With
the earlier bench the mutant passed the run, and with the present one
the run failed, its first error being ``qrail: band 1 STATUS read
acknowledged at count 5 of frame 1755 returns QRAIL = 1, model clamps
give QRAIL = 0``.

On the present bench, +test=qinv_qrail passed on the RTL of release 2.1
in the four-state simulator (seed 1, 2.3 s of wall time with
compilation) and in sign-off's bench check on ``ddc_band-qrail`` (its
Verilator run ended at 43 us after 0.60 s of processor time). Its qrail
part compared 1,687 lane outputs before the reset and 71 after it, and
judged 62 STATUS reads before the reset (41 to read QRAIL = 0, 19 to
read 1 and 2 either) and 6 after it (5 and 1). The hand mutants of
section 2.12 were run again on it, with the results given there.

2.14 Accesses cut by a reset
----------------------------

The cut_access and reset_cfg runs end with single accesses that a reset
meets at a set time after the take, the clk_cfg edge at which the port
takes the request (Kandy-DDC interface, section 3.3). Each case is one
call of a task in a loop over the times.

In cut_access, rst_fs_n is low for 3.7 ns, which the sample side
stretches to a full reset (specification, section 4.1). A word that the
clk_cfg side takes with an acknowledge must not change while that
acknowledge can still be seen there, so every access must end as the
following table gives. The register is written before each read, rows
135 and 136 of band E6 are written with the band stopped before the row
commands, and RUN = 0x8 is written before each command. After each case
the bench waits for the sample side to accept an access again.

=====================================  ======================  ==========================================
Access                                 Pulse after the take    Accepted endings
=====================================  ======================  ==========================================
Read of LANE_SEL holding 0x1B and of   0.3 to 30.1 ns, 32      cfg_err = 1 with cfg_rdata = 0, or
QTHR_INIT of band E6 holding 0x6A67,   falls 0.96 ns apart     cfg_err = 0 with the written value
in turn
Row write of row 135 of band E6        4.75 to 12.25 ns, 6     cfg_err = 1 with the row old or new, or
(COEF_CMD = 0x00010387), new row in    falls 1.5 ns apart      cfg_err = 0 with the new row
the staging words
Row read of row 135 of band E6, row    4.0 to 11.5 ns, 6       cfg_err = 1 with the staging words holding
136 read back just before              falls 1.5 ns apart      row 135 or 136, or cfg_err = 0 with row 135
=====================================  ======================  ==========================================

In reset_cfg, rst_cfg_n falls after the take and is sampled low at two
clk_cfg edges, the fewest that its minimum low time (Kandy-DDC
integration notes, section 5.1) gives, and rises 1.3 ns after the
second. The master, which rst_cfg_n does not reset, lowers cfg_req at
the fall and raises a read of QTHR_INIT of band L5 (0x33333) 2.3 ns
after the release, inside the 4.0 ns input budget. QTHR_INIT of band L1 holds 0x11111. The
next answer must come no sooner than 32 clk_cfg cycles after the release,
when the drain of the interface, section 5, has ended, and must carry the
data of the request then pending. The cases are given in the following
table.

======================================  =======================  ==========================================
Cut access                              Falls after the take     Answer required
======================================  =======================  ==========================================
Read of QTHR_INIT of band L1            10.5, 12.5, 14.5,        read of band L5 with cfg_err = 0 and
                                        16.5 ns                  0x00033333
Write of QSTEP of band L1               12.5, 16.5, 20.5,        the same
                                        24.5 ns
Row write of row 202 of band L1         12.5, 16.5, 20.5,        the same
(stopped)                               24.5 ns
Read of QTHR_INIT of band L1 with       10.5, 12.5, 14.5,        the same read with cfg_err = 0 and
cfg_req kept high through the reset     16.5 ns                  0x00011111
======================================  =======================  ==========================================

Both runs were made in the four-state simulator (seed 1) on the RTL of
commit 8a2b836 and on the same RTL with ``reg_bridge.sv``,
``coef_access.sv`` and ``reg_port.sv`` of commit b712c78, whose port has
the faults that 8a2b836 mends. The outcomes are given in the following
table.

==========================  ==========================================  =============================================
Cases                       RTL of 8a2b836                              Port of b712c78
==========================  ==========================================  =============================================
32 reads across rst_fs_n    pass, 9 refused, 23 with the value          19 fail, falls 8.9 to 26.2 ns, each with
                                                                        cfg_err = 0 and 0x00000000
12 row commands across      pass, all 12 refused with the row and       5 fail, cfg_err = 0 on row writes at 7.75,
rst_fs_n                    the staging words unchanged                 9.25 and 12.25 ns with the old row, and on
                                                                        row reads at 8.5 and 10.0 ns with row 136
16 accesses cut by          pass                                        7 fail, cfg_ack one clk_cfg cycle after the
rst_cfg_n                                                               release: reads at 10.5 and 16.5 ns, held
                                                                        reads at 10.5 and 12.5 ns, the write at
                                                                        16.5 ns, row writes at 20.5 and 24.5 ns
==========================  ==========================================  =============================================

The first failure of each kind on the port of b712c78 was::

  BENCH FAIL: 7483.217 ns read of 0x1c7 with rst_fs_n falling 8.9 ns after its take: cfg_err = 0 with 0x00000000, expected 0x00006a67
  BENCH FAIL: 17233.217 ns row write of band E6 with rst_fs_n falling 7.8 ns after its take: cfg_err = 0, row 280daae5fab8d00a621f180bd62fda09, expected fd57a6e29dca713dc85f27fde6cf3211
  BENCH FAIL: 17813.217 ns row read of band E6 with rst_fs_n falling 8.5 ns after its take: cfg_err = 0, staging words f5fc215da958b29857552b08cbe274fa, expected 280daae5fab8d00a621f180bd62fda09
  BENCH FAIL: 4663.217 ns read cut by a two-cycle rst_cfg_n 10.5 ns after its take: cfg_ack 1 clk_cfg cycles after the release, inside the drain, with cfg_err = 0 and 0x00011111

The same runs pass on the ddc16 and QRAIL copies of the sources, with
the same counts of refused accesses. In sign-off's bench check (Verilator
5.046, ``--only bench -j 2``) with the testbench of commit 93b7d7d, all
twelve runs passed in each configuration. The same check with the
testbench of 8a2b836 was run on the same day for comparison. The item
times that sign-off prints and the C++ build, from the start of the
compiler to the first run, are given in the following table.

===============  ===========  ===========  ================  ===============  =====================
Configuration    Item before  Item now     C++ build before  C++ build now    cut_access, reset_cfg
===============  ===========  ===========  ================  ===============  =====================
ddc_top          133 s        145 s        105 s             109 s            0.52 s, 0.32 s
ddc_top-qrail    300 s        327 s        239 s             263 s            0.71 s, 0.38 s
ddc16_top        323 s        335 s        243 s             267 s            0.50 s, 0.31 s
===============  ===========  ===========  ================  ===============  =====================

The last column gives the Verilator wall times of the two runs, against
0.14 s and 0.15 s before on ddc_top. cut_access now ends at 21 us of simulated time
(20 us on ddc16) and reset_cfg at 12 us (11 us), against 5 us and 4 us.
The machine was shared with other runs, so the differences in build time
are rough.

3 Figure
========

The workload run prints ``FIGURE lane_fs_cycles_per_sample``, the mean
number of clk_fs cycles between valid outputs of a lane over its whole
run of outputs, the largest over the four lanes. The specification
requires 16. The results of every run on the RTL, from the sign-off
bench check of the band's configuration (which runs this bench on the
RTL of the top) at commit a310e33 (Verilator 5.046, seed 1), are given
in the following table. The run_set run takes longer than before
because the latency search now looks for a second answer over all
candidates.

==================  ======  ========  ======================================
Run                 Result  Run time  Settled by matching
==================  ======  ========  ======================================
+test=workload      pass    0.20 s    latency 3 frames, figure 16.000
+test=reset_fs      pass    0.08 s    latency 3 frames
+test=reset_cfg     pass    0.11 s    drain 39 clk_cfg cycles
+test=cut_access    pass    0.05 s    every cut row new
+test=run_set       pass    1.71 s    latency 3 frames, two SET writes
+test=resync        pass    0.11 s    latency 3 frames
+test=strobe        pass    0.14 s    three strobe frames
+test=agc           pass    0.08 s    window step 8 edges after capture
+test=registers     pass    0.27 s    latency 3 frames
==================  ======  ========  ======================================

The reset_phase run was added later. In the bench check of the top in
``make test`` on top of commit 91e26b0, it passed in 0.08 s and ran
4.393 us of simulated time, with latency 3 frames settled in its first
start. The same check of the band's configuration passed it in 0.11 s.

The nco_carry run and the checks of sections 2.6 and 2.7 were added on
top of commit 9a1cf91. In the sign-off bench check of the band's
configuration there, all eleven runs passed, together in 3.4 s of
simulator wall time. The nco_carry run took 0.24 s and about 6 us of
simulated time, settled latency 3 frames and all seven strobe frames, and
compared 170 outputs of each band. run_set took 1.9 s and resync 0.09 s.
Over all runs the RUN acknowledges that start a band fell at top counts
0, 1, 3, 4, 6, 7, 8, 10, 13, 14 and 15, and those that stop one at counts
1, 3, 8, 10 and 12. Counts 13 and 12 are those at which both frames are
allowed.

A local build of the same sources with the RTL assertions left out
passes all nine runs from the default start, from random starts with
seeds 1, 2 and 3 and from all ones. With the assertions in, the random
starts stop at time 0 on the requantizer's assertion on its window
settings, which is judged while the band's rst_n still holds its random
start value.

3.1 Gate-level runs
-------------------

The sign-off gate-level check of the band runs the nine runs on the
synthesized band netlist and on the routed band, each from three random
starts and from all ones, with the band placed four times in the RTL
of the top. The results at commit a310e33 are given in the following
table.

=========  =====================  =======  ===================  =========
Level      Netlist                Runs     Result               Run time
=========  =====================  =======  ===================  =========
ddc_band   synthesized            36       36 pass              32 s
ddc_band   routed (final)         36       36 pass              58 s
ddc_top    synthesized, final     none     not run              none
=========  =====================  =======  ===================  =========

The run times are the simulators' wall times summed over the runs, and
the whole check took 181 s. It reports its one open item as the pending
row of the band's gate-level check, which no failure now matches. The
top's check could not start because a row of the pending list names a
check that its configuration does not have.

Before this change every run from the first random start stopped at
3.556 ns on a lane_clk period of three cycles, seen before the first
sync. The reset_fs run from the third random start and from all ones
also failed on band E6 after the latency had been fixed at 0 frames.
Both starts had clk_fs high at time 0, and its initial assignment gave
an extra falling edge that shifted the stimulus by one pair. On that
stimulus the first 29 outputs of band L1 fitted both latency 3 with the
strobe at frame 187 and latency 0 with the strobe at frame 189, and the
search stopped at the first answer it found. It now looks for a second
answer and fails when it finds one.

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
clk_fs set in an initial block, all ones      +test=reset_fs      BENCH FAIL (two answers)
Latency search cut after 40 steps             +test=reset_fs      BENCH FAIL (unfinished)
QWIN = 0 taken as a window of two outputs     +test=run_set       BENCH FAIL
QTHR after the stop one above the model       +test=run_set       BENCH FAIL
Flag after the hold-off ignored               +test=agc           BENCH FAIL
Manual word 21 expected with bit 5 set        +test=agc           BENCH FAIL
Floor of the loop at 1                        +test=agc           BENCH FAIL
att_word bits taken from the last ten edges   +test=agc           BENCH FAIL
QTARGET read back without bit 12              +test=registers     BENCH FAIL
First output one frame late                   +test=run_set       BENCH FAIL
Wrap frame A at every count of the resync     +test=resync        BENCH FAIL
QINV one frame late                           +test=qinv          BENCH FAIL
Output after a fall only from count 12        +test=qinv          BENCH FAIL
blank from one frame late                     +test=qinv          BENCH FAIL
============================================  ==================  =================

With the period check judged from the first sync, the five-cycle case
first fails at 113.792 ns, one lane_clk period after the divider wrap,
from a random start. The last seven cases were altered together in one scratch build, each in
its own check, and every one failed. The att_word bit case is counted in
the error total of its run, past the sixty failure lines printed.

The cases added with sections 2.6, 2.7 and 2.9 were run in scratch
builds on top of commit 9a1cf91, through the sign-off bench check of the
band's configuration. The first two were altered together and failed in
their own runs: the start check on the first start of run_set and
resync, and the cadence check of the resync run, whose resync was
acknowledged at count 9. The two QINV cases were altered together on
the release 1.1 sources and failed on the lanes from the first QINV
write and on all four lanes after the fall at count 11. The blank case
was altered alone and failed on bands L2 and L5, whose lanes changed
within six frames of the blank write, while bands L1 and E6 still
matched. The qinv run was also run on the release 1.0 RTL with the
patched testbench and model. It failed there with 16 errors, on the
CTRL read-back (bit 1 reads 0) and on every band's lanes from the first
output after a QINV write, while the workload run passed. The registers
run failed on the CTRL width check.

The reset_phase run also has a kept bad input,
``tests/cases/sim_frame_ok_reset.patch``, which gives frame_ok its reset
at every clk_fs step again, as before commit 3123c24.
``make check-bench-reset-case`` applies it to a copy of ``rtl/``, runs
reset_phase in the four-state simulator and passes only when the
simulator reports the band assertion on the clk_q inputs. The simulator
goes on after a failed assertion, and the bench still ends with BENCH
PASS, so the target judges the assertion and the exit code. In
``make test`` on top of commit 91e26b0 the assertion failed four times:
in band L1 at 2577.655 ns, after the pulse at top count 0, and in bands
L2, L5 and E6 at 3061.271 ns, after the pulse at count 1. Run the same
way outside make, the nine other runs pass on that input. A build with
the command line of the sign-off bench check stopped on the first of
these failures at 2578 ns.

``make check-bench-reset`` runs reset_phase on the RTL in the same
simulator, with every register and SRAM row starting unknown. The kit's
SRAM model ORs each write into the old row, so a row that starts unknown
stays unknown, and the target reads a copy that stores the written word.
With that copy all ten runs pass in four states, run outside make.

The checks of section 2.14 have three kept bad inputs, each of which puts
one fault of the port of commit b712c78 back into a copy of ``rtl/``. They
are given in the following table. ``make check-bench-port-case`` first
runs cut_access and reset_cfg on the RTL, which must pass, and then the
run of each case in the four-state simulator. The simulator exits with 0
after a failed bench run, so a case passes only when the run ends with the
bench's error count and a failure line of the check it was written for.
The target is part of ``check-sim-cases``, of ``make test`` and of the
16-tap part's simulation checks.

===============================  ==========================================  ============  ==================
Patch in ``tests/cases``         Fault                                       Run           Outcome
===============================  ==========================================  ============  ==================
``sim_read_data_reset``          read_data cleared by sample_reset           cut_access    19 errors
                                 (``reg_bridge.sv``)
``sim_access_error_reset``       access_error cleared by divided_reset       cut_access    5 errors
                                 (``coef_access.sv``)
``sim_ack_in_port_reset``        cfg_ack driven straight from its register   reset_cfg     7 errors
                                 (``reg_port.sv``)
===============================  ==========================================  ============  ==================

Each case gave the failure lines of its fault given in section 2.14, and
the same counts on the 16-tap part (``make PART=ddc16
check-bench-port-case``).

The model itself was compared once, outside the bench, with a direct
implementation of the formulas of sections 5.2 to 5.8 (including the
polyphase sum over g[j] rather than rows) on 640 random pairs with
blanking, an armed and an unarmed strobe and extreme taps; all 35
outputs, their thresholds and nibbles agreed.

5 Mutants
=========

The mutant figures of the sign-off mutant check, run on both levels at
the commits given, are given in the following table. The band's mutants
are placed in band L1, which the top-level bench drives through its
ports.

========  =======  ===============  ===============  ==================
Level     Commit   All drawn        Control          Before these tests
========  =======  ===============  ===============  ==================
ddc_top   2dbc4e6  28 of 30 (93%)   19 of 20 (95%)   25 of 30, 18 of 20
ddc_band  2dbc4e6  26 of 30 (87%)   18 of 20 (90%)   25 of 30, 18 of 20
========  =======  ===============  ===============  ==================

The earlier top figures are those before the tests of sections 2.1 and
2.2, and the earlier band figures those at commit fea4020, which had
them but not the register read-back of every band. The bars are 26 of
30 and 14 of 20. In the same runs the bench and
coverage checks passed on both levels, with line and branch coverage of
99.9% and 99.5% at the top and 100% and 99.7% at the band. The nine runs
take 1.2 s together at the top and 1.4 s at the band. With the
reset_phase run, the checks of ``make test`` on top of commit 91e26b0
gave the same coverage and mutant figures at both levels as a run of the
nine before it. The ten runs took 2.9 s together at the top and 3.8 s at
the band, against 3.3 s and 3.1 s for the nine, because the run_set run
alone takes about 2 s and varies by 0.5 s from one run to the next.

The nco_carry run was added for the two band survivors in the NCO's
sample-1 adder. The mutant check of both levels was run with ``--only
mutants`` at commit 23e8d3c, before the run was added, and on top of
commit 9a1cf91 with the eleven runs. The RTL is the same at both
commits. The results are given in the following table.

========  ================  ================  ================  ================
Level     All, before       Control, before   All, after        Control, after
========  ================  ================  ================  ================
ddc_band  26 of 30 (87%)    18 of 20 (90%)    28 of 30 (93%)    18 of 20 (90%)
ddc_top   28 of 30 (93%)    19 of 20 (95%)    28 of 30 (93%)    19 of 20 (95%)
========  ================  ================  ================  ================

At the band, mutants 14 (the term stuck at 0) and 25 (inverted) are now
caught by nco_carry, as these lines of ``mutants.csv`` show::

  14,all,caught,test=nco_carry,"rtl/band/nco.sv:32: 'propagate_bits[bit_index] & propagate_bits[bit_index - (1 << level)]' stuck at 0, in the logic of u_nco.sample1_phase"
  25,all,caught,test=nco_carry,"rtl/band/nco.sv:32: 'propagate_bits[bit_index] & propagate_bits[bit_index - (1 << level)]' inverted in 'propagate_bits[bit_index] & propagate_bits[bit_index - (1 << level)]', in the logic of u_nco.sample1_phase"

Mutant 14 acts on the propagate term of bits 10 to 13, and mutant 25 on
the one of bits 9 to 12 where it joins bits 5 to 8. The second shows only
when the carry runs from bit 4 into bit 29, over the last 16 pairs before
the accumulator wraps. The top's draw holds no NCO mutant, so its figures
do not change.

With the eleven runs on top of commit 9a1cf91, the bench and coverage
checks passed on both levels, with line and branch coverage of 99.9% and
99.5% at the top and 100% and 99.7% at the band, as before. The eleven
runs took 3.1 s together at the top and 3.4 s at the band. The ``make
signoff`` run of release 1.1 at commit 78ed1b7 gave the same bench,
coverage and mutant figures at both levels of both releases, among them
28 of 30 mutants and 18 of 20 in control logic at the band, 28 of 30 and
19 of 20 at the top, and the resync run's 57 outputs checked against the
figures of section 2.7.

The survivors that remain are given below with the reason that no port
shows them in a run.

* Top, band E6 run_first reset to 1: after a band reset the MAC clock
  runs for one more frame, before any RUN write can reach the band, and
  the accumulator restarts at the first frame of every start.
* Top, coef_sequencer linger held at 7: the SRAM of a stopped band keeps
  being read. The band captures no row while stopped and a row command
  takes the port first, so no output uses these reads.
* Top (control), divided_reset loaded at every clk_fs edge: the clk_q
  logic enters and leaves reset up to three clk_fs cycles earlier. Lanes
  are held quiet through the reset and the bands are stopped after it,
  so no lane or register value changes. The qinv run of release 1.1
  catches it, because the lane output that must still leave after a fall
  at top count 11 is then cut. No run of release 1.0 checks that output.
* Band, halfband 1 even output loaded at every edge: it differs only
  while the counter holds 15 during a sync or skips a count, and the
  difference has left the delay line before any compared output.
* Band, clk_h mux select held at function: it differs only with
  test_mode = 1, which the bench never drives.
* Band (control), re_port inverted: bus_rdata follows the held address
  in every cycle but the read, and the top takes it a fixed number of
  cycles after the read, when both versions hold the same value.
* Band (control), window settings loaded at every frame: start_threshold
  is used only in the first output after a start, when both versions
  have just loaded it.

6 Not checked
=============

The following are not checked, or are checked more loosely than the
specification states:

* The magnitude bits of a slipped band's outputs from frame K + n up to
  its stop. The interface ties them to the threshold that QTHR reads, and
  the resync run does not read QTHR while the band is slipped or in the
  windows after the wrap, so only the sign bits are compared there. The
  outputs that the interface leaves undefined are not compared at all.
* A DIVTEST skip at p = 0, 1 and 2. The check of section 2.7 covers every
  p, but the resync run on top of commit 9a1cf91 skipped at p = 3 only.
* Falls of rst_fs_n at the other twelve counts of a frame, and a reset
  that meets a DIVTEST skip still pending. The reset_phase run covers the
  four steps of a clk_q cycle, and each skip of band L1 is complete before
  its pulse.
* The edge at which a LANE_SEL write reaches the lanes. Outputs from the
  write to two frames after its acknowledge may come from the old or the
  new band; outputs with no model value for either are counted and
  printed as unchecked.
* cfg_err on a row write cut by rst_fs_n whose acknowledge arrives within
  three clk_cfg cycles of the pin falling, before the reset status can
  reach the port; such a write must have stored the new row.
* The cuts of section 2.14 at other phases of clk_fs against clk_cfg.
  Each fall time is run once, at the phase that the run reaches there,
  and the pass on the RTL rests on those phases. No row command of
  cut_access ended with cfg_err = 0, so that ending has been checked only
  on the faulty port.
* The row that a row write cut by the two-cycle rst_cfg_n leaves, and
  the value of the write to QSTEP cut in the same way. The reset_cfg
  cases judge the next answer alone. Rows after longer rst_cfg_n pulses
  are read back in cut_access.
* CMD_STAT pending bits, which clear within a frame and cannot be seen
  through the register port; the value read after reset only.
* A STATUS.slip clear that meets a new slip, reads of the write-only CMD
  and DIVTEST, and the value of COEF_CMD after rst_cfg_n.
* Effects of writes to unmapped addresses on other registers.
* The latency of a window step (measured, 8 edges after the window's
  last capture, and required only to land within 10 edges).
* Scan and test mode: test_mode and scan_en are held at 0 and scan_out
  is not read.
* Threshold saturation at 2^18 - 1, which needs magnitudes near full
  scale with a threshold above them.

Checks of the first three items were written: QTHR read three times
while a band is slipped and three times after the wrap, with the loop's
model held to every output and read from the first usable read; four
resync rounds with the skip at p = 3, 0, 1 and 2; and a rst_fs_n fall at
each of the 16 counts with the one lane output after a fall at count 11
or later. Each caught a mutant that the runs above pass (a skip taken
from count 13 only, frame_start while slipped, divided_reset at every
edge). With them, the simulator's compile of the testbench took more
than 37 minutes for the QRAIL and 16-tap configurations, against about
two minutes without them, and passed sign-off's 60-minute limit on a
loaded machine, so they are not in the testbench and these items stay
open until the checks are written in a form that compiles in the
budget.

7 The 16-tap part
=================

7.1 Part selection
------------------

The testbench and the model serve both parts of release 3.0. The model
package holds every size that depends on the part, chosen by the bench
define DDC16, which the design descriptions of ``ddc16_band`` and
``ddc16_top`` set and those of the 32-tap levels do not. Under the same
define the testbench instantiates ``ddc16_top`` in place of ``ddc_top``
as ``dut``, and it takes every other size from the package. No parameter
is overridden. The 2.0 and 2.1 configurations therefore run 32 taps only
and the ddc16 configurations 16 only. The package's values are given in
the following table.

==============  ===========  ===========  ==================================================
Constant        32 taps      16 taps      Use
==============  ===========  ===========  ==================================================
TAPS            32           16           taps of a set, 2 TAPS - 4 pairs of history
PART_ID         0x4B444443   0x4B443136   ID at every power-on and in the registers run
ROW_BITS        128          64           row width, ROW_WORDS = 4 or 2 staging words a row
HISTORY_PAIRS   60           28           pairs before a frame's first that its output uses
LINE_HISTORY    24           8            halfband 2 outputs before a frame's first in the
                                          polyphase delay line
HISTORY_FRAMES  4            2            n of the interface, section 3.4
SUM_BITS        34           33           accumulator width of the model's range check
==============  ===========  ===========  ==================================================

7.2 Runs
--------

The ddc16 configurations run the twelve runs of the release 2.1 list, with
+test=qinv_qrail in place of +test=qinv. Every check of section 2 applies
to both parts. What the 16-tap part adds or changes is given in the
following table.

==================  ==========================================================================
Run                 On the 16-tap part
==================  ==========================================================================
every run           ID 0x4B443136 at every power-on; a row is written as COEF_DATA0 and
                    COEF_DATA1 and the row command, and every row read also reads COEF_DATA2
                    and COEF_DATA3, which must be 0
+test=workload      Band L2 takes a set with every tap at -32768 in place of the random set
                    with two extreme taps (section 7.4); the bench's bound of that set and the
                    model's sums at both extremes are checked against 2^31; the largest sum
                    that the model formed for band L2 is printed
+test=registers     COEF_DATA2 and COEF_DATA3, written as 0x55555555 and 0x66666666 before the
                    row writes of the four sets, read back as written after them (held), and
                    the lanes of all four bands match the model's 64-bit rows (not stored);
                    after the row read of the refused COEF_CMD both read 0, and a new write
                    to each reads back as written
+test=resync        Skip and resync windows of section 7.3
+test=qinv_qrail    The same windows for the skip and resync of the qrail part
==================  ==========================================================================

The random sets follow TAPS: the shape 9000 cos(pi (j - (TAPS - 1) / 2) /
(TAPS + 2)) is centred on the set, and a set with two extreme taps has
-32768 at tap 3 and 32767 at tap TAPS/2 + 1 (tap 17 at 32 taps, 9 at 16).
At 32 taps both give the values of before.

7.3 Windows that count history
------------------------------

Every window of the bench that counts input history derives from
HISTORY_PAIRS, as the Kandy-DDC interface, section 3.4, gives them for
both parts. The uses are given in the following table.

=================================  ======================  ======================  ==================
Window                             32 taps                 16 taps                 Used in
=================================  ======================  ======================  ==================
Pairs modelled for output s        16s - 64 on             16s - 32 on             every comparison
Halfband 2 outputs for output s    8s - 24 on              8s - 8 on               every comparison
Blank switches searched in a run   pairs from              pairs from              blank pair search
                                   16 (f - 10) - 77        16 (f - 10) - 45
Skip: sign bits one pair earlier   from output K + 4       from output K + 2       resync, qinv_qrail
Resync: sign bits as the model     from lane frame X + 7   from lane frame X + 5   resync, qinv_qrail
=================================  ======================  ======================  ==================

Here f is the first lane frame of a run of outputs. The first lane output
with the new blank only is not judged on its own: the bench settles the
blank pair by matching, and the model's history then places every
output that holds pairs blanked under both values.

7.4 Extreme taps and 2^31
-------------------------

On the 16-tap part the polyphase sum is bounded as follows, in the same
way as in section 2.10 for 32 taps.

* A product of a 13-bit signed halfband output and a 16-bit signed tap
  lies between -4096 * 32767 = -134,213,632 and (-4096) * (-32768) = 2^27.
* One output sums 16 products, 4 multipliers for I and 4 for Q in each of
  the four clk_q cycles of a frame, in a 33-bit accumulator. The sum lies
  between -2,147,418,112 and 2^31 = 2,147,483,648, and 2^31 needs all 33
  bits.
* z is bits 32 to 15 of the sum, so z lies between -65,534 and 2^16 =
  65,536, and no magnitude exceeds 2^16.

The workload run checks both ends in the model's own arithmetic before
it starts the bands. It packs a set with every tap at -32768 and one
with every tap at 32767 into rows, forms the polyphase sum of each over a
delay line held at -4096 with the same function that forms every
compared output, and requires exactly 2^31 and -2,147,418,112, a fit in
SUM_BITS bits and no fit in one bit fewer for 2^31. The requantizer must
then give the nibble 0110 for z = 65,536 and -65,534 at T = 65,536. The
set that band L2 takes has every tap at -32768, and the bench requires
its own bound, 4096 times the sum of the taps' magnitudes, to equal 2^31
before it writes the rows. At 32 taps the same check requires 2^32 and
-4,294,836,224 in 34 bits, with z = 131,072 and -131,068.

No port stimulus brings the sum near 2^31. The mixer output stays
within 128 * 255 / 16 = 2,040, and halfbands 1 and 2, whose absolute tap
sums are 36/32 and 612/512 of their gains, keep y2 within 2,743 of 0, so
the sum stays within 16 * 32,768 * 2,743 = 1,438,121,984, 67% of 2^31.
The lanes of band L2 are compared with the model through the workload
like every other band.

In a four-state run of the 16-tap polyphase filter alone, outside the
bench, with every halfband input at -4096 and every lane of coef_data at
-32768, z reached 65,536, and with every lane at 32767 it reached
-65,534, the bounds above. The same run of the 32-tap filter gave 131,072
and -131,068.

7.5 Results
-----------

All runs below were made on top of commit 4413006, which holds the
testbench and model of this section and the ddc16 sources. The sign-off
function checks of both ddc16 levels (``signoff run
signoff/ddc16_top.toml --only design,bench,coverage,mutants``, and the
same for ``ddc16_band``) passed, and ``make test`` passed on the 32-tap
configurations, with the results in the following table. The run times
are the simulator's wall times summed over the twelve runs.

==============  ========  ==========  ========  ===========  ================  ================
Configuration   Taps      Run time    Lines     Branches     Mutants, all      Mutants, control
==============  ========  ==========  ========  ===========  ================  ================
ddc16_top       16        1.81 s      99.9%     93.3%        28 of 30 (93%)    20 of 20 (100%)
ddc16_band      16        1.90 s      100%      95.1%        28 of 30 (93%)    20 of 20 (100%)
ddc_top         32        1.65 s      99.9%     93.3%        28 of 30 (93%)    20 of 20 (100%)
ddc_band        32        1.66 s      100%      95.1%        29 of 30 (97%)    19 of 20 (95%)
ddc_band_qrail  32        2.04 s      100%      95.1%        28 of 30 (93%)    20 of 20 (100%)
==============  ========  ==========  ========  ===========  ================  ================

The two survivors of ``ddc16_top`` are those of the 32-tap top in
section 5: band E6's run_first reset term inverted, and bit 0 of the
coefficient sequencer's linger count stuck at 1. Those of ``ddc16_band``
are the clk_h mux's function input stuck at 1, which shows only with
test_mode = 1 (section 5), and the upper clamp's count term stuck at 0,
which no port stimulus reaches (section 2.10); the QRAIL band of release
2.1 keeps the same upper-clamp survivor in the same run of ``make
test``. The twelve runs of
``ddc16_top`` are given in the following table.

==================  ======  ========  ==============  ===============================================
Run                 Result  Run time  Simulated time  Settled or seen
==================  ======  ========  ==============  ===============================================
+test=workload      pass    0.09 s    8 us            latency 3 frames, figure 16.000, largest sum
                                                      of band L2 101,089,280
+test=reset_fs      pass    0.06 s    6 us            latency 3 frames
+test=reset_cfg     pass    0.04 s    4 us
+test=cut_access    pass    0.04 s    5 us            rows of 64 bits, COEF_DATA2 and 3 at 0 after
                                                      every row read
+test=run_set       pass    0.65 s    12 us
+test=resync        pass    0.04 s    4 us            skip at count 2 (p = 0) of frame 176, wrap in
                                                      frame 191, 60 outputs against the figures
+test=strobe        pass    0.06 s    5 us
+test=agc           pass    0.04 s    4 us
+test=registers     pass    0.14 s    15 us           ID 0x4B443136, COEF_DATA2 and 3 held, not
                                                      stored, 0 after the row read
+test=reset_phase   pass    0.04 s    4 us
+test=nco_carry     pass    0.10 s    6 us
+test=qinv_qrail    pass    0.52 s    41 us           skip at count 6 (p = 1) of frame 257, wrap in
                                                      frame 282, 57 outputs against the figures
==================  ======  ========  ==============  ===============================================

The same commit passed ``make eco-qrail-sim-bench eco-qrail-bench-case
eco-qrail-bench-mutant`` within ``make test``: qinv_qrail on the patched
RTL in the four-state simulator in 2.0 s, the 2.0 RTL refused with
``qrail: band 0 STATUS read acknowledged at count 2 of frame 894 returns
QRAIL = 0, model clamps give QRAIL = 1``, and band L2's rail_step stuck
at 1 refused with the line given in section 2.13.

7.6 Checks seen to fail
-----------------------

Each new check was seen to fail once, in scratch copies of the testbench
and model or of the ddc16 RTL, run in the four-state simulator (seed 1)
on top of commit 4413006. The cases are given in the following table.

=====================================================  ========================  ============================================
Altered expectation or RTL                             Runs                      Outcome
=====================================================  ========================  ============================================
Sum bound of the part 2^31 + 1                         workload                  BENCH FAIL, sums and bound of the set
SUM_BITS one fewer (32)                                workload                  BENCH FAIL, 2^31 against a 32-bit
                                                                                 accumulator
ID expected 0x4B444443 on ddc16                        workload, registers       BENCH FAIL at the first power-on
COEF_DATA2 and 3 expected 0 after row writes, and      registers, cut_access     BENCH FAIL on both expectations
as written after a row read
RTL: COEF_DATA2 and 3 read all ones after a row read   registers, cut_access     BENCH FAIL after the first row read
RTL: row read leaves COEF_DATA2 and 3 as they were     registers, cut_access     BENCH FAIL after the first row read
RTL: writes to COEF_DATA2 and 3 ignored                registers                 BENCH FAIL on the read-back (cut_access
                                                                                 passes)
RTL: ID of the 32-tap part on ddc16_top                workload, registers       BENCH FAIL at the first power-on
=====================================================  ========================  ============================================

The windows of section 7.3 were run with n altered in the same way. With
the 32-tap value n = 4 on the 16-tap part, the resync and qinv_qrail runs
passed and compared 56 and 53 outputs of the slipped band against the
figures, against 60 and 57 with n = 2: the 32-tap window would leave two
outputs after the skip and two after the resync unjudged. With n = 1
both runs also passed, comparing 62 and 59 outputs. The sign bits of the
output of frame K + 1 and of lane frame X + 4, which the interface leaves
undefined, happened to agree with the model in both runs, so these runs
do not show that no smaller window holds.

7.7 Changes to the 32-tap runs
------------------------------

No check of the 32-tap runs was dropped or loosened, and their stimulus
and accesses are those of before. The runs were compared line by line
before and after the change: the twelve runs of the release 2.0 list on
the 2.0 RTL in a local Verilator 5.046 build with the options of the
sign-off bench check, and the twelve runs of the release 2.1 list on the
patched copy in the four-state simulator (seed 1), the earlier testbench
and model with the earlier patches against the changed ones with the
re-based patches. The logs differ only in the items of the following
table.

===============================================  ===========  ===============================================
Change                                           Runs         Reason
===============================================  ===========  ===============================================
One line: model sums at the extremes             workload     the check of section 7.4 runs on both parts,
4,294,967,296 and -4,294,836,224 in 34 bits,                  holding the model's arithmetic to the bound of
z = 131,072 and -131,068                                      the specification at 32 taps as well
Line numbers of the testbench in the             every run    the testbench is longer
simulators' own lines
===============================================  ===========  ===============================================

The code that both parts share is the same at 32 taps as before: row
loops run over ROW_WORDS = 4 words, the shape of the random sets and the
index of their positive extreme tap give the values of before, the
model's polyphase sum has moved into a function of the package with the
same order of operations, and its range check names SUM_BITS = 34.

The testbench and model patches of the QRAIL ECO were taken onto the
changed files with their hunks unchanged; only their line numbers moved.
Taking the sizing change back out of the patched copy (``patch -R``) gave
the earlier patched testbench and model byte for byte.

7.8 Not checked on the 16-tap part
----------------------------------

The items of section 6 hold for the 16-tap part as well. In addition:

* The top bits of the 33-bit accumulator from the ports. The sums stay
  within 67% of 2^31 (section 7.4), and the bounds are checked in the
  model and in the four-state run of the filter alone.
* DIVTEST skips at p = 2 and 3. The runs of section 7.5 skipped at p = 0
  and 1.
* The gate-level runs of both ddc16 levels, which need their netlists.
