.. ===========================================================================
.. spec.rst : Kandy-DDC specification, floorplan and clocking
.. ===========================================================================

==========================================
Kandy-DDC four-band channelizer
==========================================

1 Design
========

Kandy-DDC is the digital channelizer of a multi-frequency direct-sampling
GNSS timing receiver. The ADC samples at 2.25 GS/s in the second Nyquist
zone and delivers two 8-bit samples and an overrange flag in every cycle
of the 1.125 GHz sample clock clk_fs. The channelizer mixes each of the
bands L1, L2, L5 and E6 to zero frequency, decimates by 32 and delivers
a 2-bit complex stream of 70.3125 MS/s per band to the correlator array.
A wideband AGC drives the ADC driver's 6-bit attenuator.

The design is built on ASAP7 as a top level (``ddc_top``) that holds four
placements of one hardened band partition (``ddc_band``), four
256 x 128 SRAMs for the polyphase taps, and the capture, AGC, register
port and output logic.

The rate plan is given in the following table.

=============================  =======  ============  ==============  ============
Stage                          Clock    In per cycle  Out per cycle   Out rate
=============================  =======  ============  ==============  ============
ADC capture, blanking          clk_fs   2 real        2 real          2.25 GS/s
NCO and complex mixer          clk_fs   2 real        2 complex       2.25 GS/s
Halfband 1, decimate by 2      clk_fs   2 complex     1 complex       1.125 GS/s
Halfband 2, decimate by 2      clk_h    2 complex     1 complex       562.5 MS/s
Polyphase, decimate by 8       clk_q    2 complex     1 per 4 cycles  70.3125 MS/s
Requantizer                    clk_q    1 per 4       2-bit I and Q   70.3125 MS/s
=============================  =======  ============  ==============  ============

Each band accepts two samples in every clk_fs cycle without stall and
emits one complex sample every 4 clk_q cycles (16 clk_fs cycles).

2 Levels and units
==================

Every unit is one module in one file. The band contains the units in the
following table.

================  ==============================================================
Unit              Function
================  ==============================================================
``band_regs``     Band registers on the clk_fs register bus, status read-back
``band_clocks``   clk_h and clk_q divider, sync alignment, test bypass, gates
``nco``           32-bit phase accumulator, strobed phase and frequency set
``sincos_table``  Quarter-wave sine and cosine of the truncated phase
``mixer``         Two real samples times cosine and minus sine
``halfband_fs``   Fixed halfband decimate-by-2 on clk_fs
``halfband_h``    Fixed halfband decimate-by-2 on clk_h
``polyphase``     TAPS-tap decimate-by-8 on clk_q, taps from the coefficient bus
``requantizer``   2-bit I and Q, threshold loop held at a programmed occupancy
================  ==============================================================

The top contains the units in the following table.

==================  ============================================================
Unit                Function
==================  ============================================================
``adc_capture``     Input registers for both samples and the overrange flag
``sample_pipe``     Equal-latency pipeline from capture to each band
``agc_wideband``    Magnitude histogram, attenuator loop, overrange fast attack
``att_output``      Attenuator word registers beside clk_att
``top_clocks``      clk_q divider, test bypass, reset stretch, sync and strobe
``reg_port``        Request/acknowledge slave on clk_cfg
``reg_bridge``      Four-phase handshake from clk_cfg to the clk_fs register bus
``coef_access``     Indirect 128-bit row read and write of a stopped band's SRAM
``coef_sequencer``  Commutated row address for each running band
``coef_ram``        Wrapper of the 256 x 128 SRAM macro
``output_mux``      Lane source selection, lane registers beside lane_clk
==================  ============================================================

The common wrappers are ``clock_gate`` (integrated clock gate with a test
enable), ``clock_mux`` (test bypass of a divided clock), ``sync_cell``
(two-stage synchronizer) and ``reset_sync`` (reset synchronizer).

The band's size is set by TAPS, the polyphase taps per band: 16, 24 or 32
(32 planned and at most). TAPS must be a multiple of 8, because the delay
line shifts by two samples a cycle and each multiplier serves lags of one
parity. Each clk_q cycle uses TAPS/4 taps from one SRAM row for I and for
Q, so the band has TAPS/2 multipliers and the output rate does not depend
on TAPS. TAPS is a parameter of ``ddc_band`` and is never overridden at
the top.

3 Clocks and modes
==================

3.1 Clocks
----------

The SDC clock names are given in the following table. Periods are exact
fractions of the 1.125 GHz master.

==========  =====  =========================================  ===========  ===========
Clock       Level  Source                                     Period (ps)  Setup unc.
==========  =====  =========================================  ===========  ===========
clk_fs      both   port, west edge                            888.889      27 ps
clk_att     top    port clk_att, clk_fs divided by 1          888.889      27 ps
clk_h       band   clk_fs divided by 2 in ``band_clocks``     1777.778     53 ps
clk_q       both   clk_fs divided by 4, top and every band    3555.556     107 ps
lane_clk    top    port lane_clk, top clk_q divided by 1      3555.556     107 ps
clk_cfg     top    port, north edge, asynchronous             10000        300 ps
==========  =====  =========================================  ===========  ===========

Hold uncertainty is 8 ps for every clock in every mode.

3.2 Dividers
------------

Every divider is a 4-bit counter C on clk_fs that steps by one at every
clk_fs edge and has no reset. clk_h is the complement of C[0] and clk_q
is the complement of C[1], each taken from a register output, so that
clk_h rises whenever C steps to an even value and clk_q rises whenever C
steps to a multiple of 4. Every clk_q rising edge therefore coincides
with a clk_h rising edge. The commutation phase is p = C[3:2]. The clk_q
cycle that begins when C steps to 4p is called phase p, and the 16 clk_fs
cycles from C = 0 to C = 15 form one frame.

The top and every band hold one divider each. All five see the same sync
signal at the same clk_fs edge: while sync is high at an edge, the
counter loads 15 (clk_h and clk_q low), and the edge after the last high
sync cycle steps it to 0. Sync reaches every counter three clk_fs edges
after ``top_clocks`` raises it (the issuing register, one launch
register in the strip and one port register at the band, or two
registers in the top).

* At the release of the sample-side reset, sync is high for four
  clk_fs cycles. No clk_q or lane_clk period is then shorter than four
  clk_fs cycles, whatever phase the free-running counters were in.
* A resync command raises sync for one cycle, timed so that it reaches
  the counters at the edge at which the top counter steps from 14 to 15.
  The top clk_q, lane_clk and the SRAM clocks therefore never change. A
  band whose counter was not at 14 has slipped: it is realigned, holds
  its divided-clock logic in reset for two clk_q cycles, and sets its
  STATUS.slip bit.
* The NCO strobe uses the same path and latency and takes effect at the
  start of a frame.

For tests, a write of 1 to a band's DIVTEST register makes that band's
counter skip one count, so that the resync path can be exercised. The
lane outputs after the skip and after the resync are given in the
Kandy-DDC interface, section 7.

3.3 Modes
---------

Two modes are constrained. In ``func``, test_mode = 0 and scan_en = 0.
In ``shift``, test_mode = 1 and scan_en = 1, clk_fs runs at 10 ns, every
divider output is bypassed by its ``clock_mux`` so that clk_h, clk_q and
lane_clk carry clk_fs, the clk_cfg registers take clk_fs through a
``clock_mux``, and every ``clock_gate`` is open. The scan outputs are
gated by test_mode, so they are low in ``func``.

4 Resets
========

There are two resets, both asynchronous at the pins and synchronized on
entry by ``reset_sync``. Inside the logic every reset is synchronous,
because the ASAP7 scan flip-flops have no reset pin. Clock gates are held
open while their domain is in reset.

4.1 Sample-side reset, rst_fs_n
-------------------------------

rst_fs_n resets all clk_fs, clk_h and clk_q logic at both levels, except
the divider counters, which count through it. The sequence is:

1. The pin is synchronized to clk_fs in two stages.
2. The internal reset is asserted while the synchronized reset is low and
   for 64 clk_fs cycles after it rises, so a pulse of any width gives a
   reset of at least 64 cycles.
3. It reaches each band's rst_n through a launch register and is fanned
   out inside the band through a register tree.
4. At its release the four-cycle sync is issued. Logic on clk_h and clk_q
   at both levels stays in reset for at least two clk_q cycles after the
   counters wrap to 0.
5. The status "sample side in reset" is synchronized into clk_cfg. It is
   raised within three clk_fs cycles of the synchronized reset and
   released 32 clk_fs cycles after the internal reset releases, when
   every band's tree and divided-clock reset have released.

After rst_fs_n every band is stopped, every register of the sample side
holds its reset value, and the SRAM contents are kept.

4.2 Register-port reset, rst_cfg_n
----------------------------------

rst_cfg_n resets only the register port and the request and state
registers on the clk_cfg side of ``reg_bridge`` and ``coef_access``. The
datapath and its configuration keep running. The held address, data and
command registers of a handshake, the read data and refusal flag that
return with its acknowledge, and the request synchronizers have no
reset, so a reset on one side never changes what the other side is
loading. After rst_cfg_n releases, the port waits 32 clk_cfg cycles and
then until both synchronized acknowledges are low before it takes a
request. This drain time is longer than the slowest request-to-acknowledge
round trip (about 12 clk_cfg cycles through the clk_q side of
``coef_access``), so an acknowledge of an access cut by the reset can
never complete a later one.

4.3 Accesses and resets
-----------------------

While "sample side in reset" is asserted at the clk_cfg side, a new
access to a sample-side register or to COEF_CMD is answered with
cfg_err = 1 and has no effect. An access outstanding when rst_fs_n falls
ends with cfg_err = 1, or, when its acknowledge reaches the port first,
completes normally, and a read then returns the value from before the
reset. An access ended with cfg_err = 1 may still have been performed,
in which case an SRAM row keeps a write and a register loses it to the
reset. After its own reset the sample side takes a request only once it
has seen the request low, so a request cut by a reset is never replayed.
The coefficient staging registers are on the clk_cfg side and stay
accessible.

5 Band datapath
===============

All arithmetic is two's complement. A right shift ``>>>`` is arithmetic
and truncates toward minus infinity. The model and the RTL give the same
bits.

5.1 Samples and blanking
------------------------

adc_data0 and adc_data1 are signed 8-bit samples, adc_data0 the earlier.
The pair captured at one clk_fs edge has pair index e, and its samples
are x[2e] and x[2e+1]. When CTRL.blank (CTRL bit 0) is set, both
samples of a pair whose overrange flag is set are replaced by 0 in the
band. CTRL bit 1, QINV, acts at the requantizer (section 5.8).

5.2 NCO
-------

The NCO holds a 32-bit phase. Pair e is mixed with phase PHI(e) for
sample 0 and PHI(e) + F for sample 1, where F is the frequency word in
effect, and PHI(e + 1) = PHI(e) + 2F modulo 2^32. This is a one-cycle
clk_fs loop through a 32-bit parallel-prefix adder behind the load mux.

FREQ and PHASE are written into pending registers. A write to PHASE arms
the load. A strobe, issued to all bands at once, takes effect at the
first pair of a frame: that pair gets phase PHASE if the band was armed,
otherwise PHI of the previous pair plus 2 times the old frequency word,
and the pending FREQ becomes the word in effect from that pair on. The
arm is then cleared. After rst_fs_n the phase, both frequency words and
the pending phase are 0 and the band is not armed.

5.3 Sine and cosine
-------------------

The table index is the top ten bits of the phase, t = phase[31:22], with
quadrant q = t[9:8] and offset i = t[7:0]. A quarter-wave table holds

    T[i] = round(255 * sin(2 * pi * (i + 0.5) / 1024)),  i = 0 .. 255

rounded to the nearest integer (1 <= T[i] <= 255). The 9-bit signed
values are given in the following table.

=========  ===========  ===========
Quadrant   sin          cos
=========  ===========  ===========
0          T[i]         T[255 - i]
1          T[255 - i]   -T[i]
2          -T[i]        -T[255 - i]
3          -T[255 - i]  T[i]
=========  ===========  ===========

5.4 Mixer
---------

For each sample x with its sine s and cosine c:

    mI = (x * c) >>> 4,    mQ = (x * (-s)) >>> 4

Both are 12-bit signed. The complex mixer output of sample n is
m[n] = (mI, mQ).

5.5 Halfband 1
--------------

Halfband 1 has the integer taps H1 = [-1, 0, 9, 16, 9, 0, -1] with a
gain of 1/32 and gives one output for each pair:

    y1[e] = (sum over j = 0 .. 6 of H1[j] * m[2e + 1 - j]) >>> 5

for I and Q alike, a 13-bit signed result.

5.6 Halfband 2
--------------

Halfband 2 has the integer taps H2 = [3, 0, -25, 0, 150, 256, 150, 0,
-25, 0, 3] with a gain of 1/512 and gives one output for every two
pairs:

    y2[r] = (sum over j = 0 .. 10 of H2[j] * y1[2r + 1 - j]) >>> 9

a 13-bit signed result.

5.7 Polyphase
-------------

The polyphase filter takes TAPS 16-bit signed taps g[0] .. g[TAPS-1] from
one coefficient set and gives one output per frame:

    z[s] = (sum over j = 0 .. TAPS-1 of g[j] * y2[8s + 7 - j]) >>> 15

for I and Q alike. The sum is exact (34 bits at TAPS = 32) and z is its
bits [33:15], a 19-bit signed value.

The band keeps a delay line of complex y2 samples, shifted by two in
every clk_q cycle. While z[s] is computed, the newest sample in the line
in phase p is y2[8s + 2p + 1]. Multiplier m (m = 0 .. TAPS/4 - 1, for I and again for
Q) sits at line position d(m) = 8 * floor(m/2) + (m mod 2), position 0
being the newest, and in phase p multiplies tap g[d(m) + 6 - 2p]. The
products of the four phases are summed, and z[s] is complete after
phase 3.

5.8 Requantizer
---------------

The requantizer gives a sign bit and a magnitude bit for I and for Q:

    sign = 1 when z < 0
    mag  = z when z >= 0, else ~z         (18-bit unsigned)
    bit  = 1 when mag >= T

T is an 18-bit threshold. The band counts the magnitude bits of I and Q
over a window of QWIN outputs (so 0 to 2 * QWIN). After the window's last
output, T moves toward the programmed occupancy:

* count > QTARGET: T = min(T + QSTEP, 2^18 - 1)
* count < QTARGET: T = max(T - QSTEP, 0)
* count = QTARGET: T unchanged

The new T applies from the first output of the next window. T is loaded
from QTHR_INIT, and the window restarts, at rst_fs_n and whenever the
band starts. QWIN, QTARGET and QSTEP are read at the start of each window.
The lane nibble is {I sign, I bit, Q sign, Q bit}, bit 3 first.

CTRL.QINV, added in release 1.1, inverts the Q sign of every valid
output, so the nibble becomes {I sign, I bit, not Q sign, Q bit}. This
equals requantizing ~z in place of z for Q. ~z is negative exactly when
z is not, and mag(~z) = mag(z), because for z >= 0 the magnitude of ~z
is ~~z = z, and for z < 0 it is ~z. The Q magnitude bit, the counts and
therefore the threshold loop, T and QTHR are the same with QINV at 0 and
at 1, and the loop does not read QINV. A stopped band gives out_iq = 0
whatever QINV holds. The band reads QINV through a copy taken at every
step of its counter to 4p + 1, so one output never sees two values.
QINV is 0 after rst_fs_n.

STATUS.QRAIL, added in release 2.1, tells software that the loop has run
into a bound of T's range. Before, software could see this only by
polling QTHR at the window rate. QRAIL is set at the end of a window whose
step is clamped:
count > QTARGET with T + QSTEP > 2^18 - 1, or count < QTARGET with
T - QSTEP < 0. It is set from the clamp and not from T's value, because
T can equal a bound after a step that was not clamped (T = QSTEP and a
step down, say), and because a T held at a bound by a count equal to
QTARGET is a working loop. With QSTEP = 0 no step is ever clamped. The
bit is sticky, cleared by a write of 1 to STATUS bit 1 or by rst_fs_n,
and a clamp in the cycle of the clearing write keeps it set. The clamp
is registered on clk_req with the step, together with the loop's reset
term, and the STATUS register takes it at the clk_fs edge after a
clk_req edge that stepped T. The window that ends with the last output
before a stop still steps T and can set QRAIL. After that step a stopped
band takes none, so it never sets QRAIL, and neither does a band whose
loop is held in reset by a resync. The interface gives the timing
of the bit at the register port (Kandy-DDC interface, section 4.3).

In this datapath only the lower bound can be reached. A band whose input
has gone away counts fewer bits than QTARGET, and T falls to 0 and sets
QRAIL. A count above QTARGET needs at least one magnitude bit, so T lies
at or below the largest magnitude, and no magnitude exceeds 2^17: the
polyphase sum stays within 2^32, so z = full[33:15] stays within 2^17.
T + QSTEP therefore stays below 2^17 + 2^8, far under 2^18 - 1, and the
upper clamp cannot occur from the ports. A band swamped by a jammer shows
as a QTHR that rises with the input's magnitudes, not as QRAIL. The upper
clamp is kept in the logic as specified, and the testbench covers it only
as far as the ports allow (Kandy-DDC testbench, section 2).

5.9 Frame alignment and output timing
-------------------------------------

Frames are aligned to the top divider: the pair captured by
``adc_capture`` at the edge at which the top counter steps to 0 is the
first pair of a frame, so frame s holds the pairs 16s to 16s + 15 and
z[s] is computed from them and the samples before them. Halfband 2 pairs
y1[2r] with y1[2r + 1] accordingly.

The band holds out_iq and out_valid in its output port register for its
clk_q cycle of phase 3, and the top lane registers take them at the next
top clk_q edge, so every lane_valid is high for the one lane_clk cycle of
phase 0 that follows. lane_clk rises whenever the top counter steps to a
multiple of 4. The latency from the capture of a frame's last pair to its
lane output is a whole number of frames, fixed for a build and at most 8.

5.10 Run and stop
-----------------

RUN[b] starts and stops band b. The mixer, the halfbands and the delay
line run at all times, so the first output after a start is exact. A band
starts at a frame boundary at least one whole frame after run rises at
its port, and its first output is that frame's. It stops at the next
frame boundary after run falls, and a frame in progress is dropped. While
a band is stopped its coefficient capture, multiply-accumulate and
requantizer clocks are gated off, out_valid is 0 and out_iq is 0.
Counted from the acknowledge of a RUN write at the register port, the
first and the last output are given in the Kandy-DDC interface, section
3.3.

6 Wideband AGC
==============

The AGC sees the captured raw samples, before blanking. The magnitude of
a sample is mag = x when x >= 0, else ~x (0 to 127), and it falls in bin
k = mag[6:4] (0 to 7). Both samples of every pair are counted.

Windows are AGC_WINDOW pairs long. The first window begins with the first
frame after the reset-release sync, and each window follows the last; a
new AGC_WINDOW is used from the next window. At the end of a window the
eight counts are copied to AGC_HIST0 to AGC_HIST7 and cleared, and the
occupancy (the sum of bins AGC_UPPER to 7) moves the word one step:

* occupancy > AGC_TARGET: word = min(word + 1, 63)
* occupancy < AGC_TARGET: word = max(word - 1, 0)

A window step reaches the att_word pins at the clk_att edge E + 8, E
being the clk_fs edge that captures the window's last pair. A write to
AGC_UPPER or AGC_TARGET that takes effect within those eight cycles may
or may not apply to that step.

The overrange flag adds the fast-attack step: a flag captured at edge E
gives min(word + AGC_FAST.step, 63) at the att_word pins from the clk_att
edge E + 2. Flags captured at the next AGC_FAST.holdoff edges are then
ignored, so flags already in the loop do not raise the word again. When a
window step and a fast attack fall in the same cycle, the fast attack is
taken and the window step is dropped. With AGC_CTRL.enable = 0 the word
is AGC_CTRL.manual and fast attack is off; the histogram still runs. On
enable, the loop starts from the manual word. A flag captured within one
clk_fs cycle of a change of AGC_CTRL.enable may or may not raise the
word. Clearing AGC_CTRL.enable ends a hold-off, and a hold-off runs for
the AGC_FAST.holdoff in force at its fast attack, whatever is written
later.

The loop delay from a flag at the pin to the word at the pin is three
clk_fs cycles (capture, decision, output register), within the five
allowed.

7 Memories and coefficient path
===============================

Each band has one SRAM in the top, under the band, holding 64 sets of
four 128-bit rows. Row 4 * set + p holds in its lane m (bits 16m + 15 to
16m, m = 0 .. TAPS/4 - 1) the tap g[d(m) + 6 - 2p] of section 5.7. The
lanes above TAPS/4 - 1 are unused.

While a band runs, its ``coef_sequencer`` reads one row at every top clk_q
edge, and the SRAM output drives the band's coef_data port directly. The
read latency from the sequencer's address register to the band's capture
is L = 2 clk_q cycles: the address register, the SRAM's own clocked read,
and the band's capture register at the next band clk_q edge. In phase p
the sequencer therefore addresses row 4 * set + ((p + 2) mod 4), and the
taps of row 4 * set + q reach the band in phase q. The set is sampled
when (p + 2) mod 4 = 0, so every output uses the four rows of one set,
and a new SET takes effect at a frame boundary.

The register port reaches the SRAMs indirectly, through four 32-bit
staging registers and a row command, because the macro has no write mask.
A row command to a running band's SRAM is answered with cfg_err = 1 and
has no effect. The macro's timing view is typical only, so SRAM path
figures are estimates and carry the 10% derate.

8 Crossings
===========

clk_cfg to the sample side and back uses a four-phase level handshake
(request, acknowledge) through ``sync_cell`` pairs, with address and data
held stable while the request is high and the read data held stable while
the acknowledge is high. ``coef_access`` crosses clk_cfg to the top clk_q
the same way. Both resets enter through ``reset_sync``.

clk_fs, clk_h and clk_q are synchronous at both levels and all timed.
Inside a band, data moves to a slower clock through registers that load
on a known divider phase. A multicycle path is written only where that
phase is held by an assertion in the RTL, which the testbench runs. At
the top, a band's clk_q ports are seen in its timing view against clk_fs,
so the top SDC sets multicycles of 4 (setup) and 3 (hold) on them:
counted at the end into coef_data and at the start out of out_iq and
out_valid, so that the timer shows 3,556 ps for setup and 0 for hold on
both. The full clk_fs, clk_h and clk_q timing across the hierarchy is the
flat timing run.

9 Ports
=======

The top's ports are listed in the interface document with their edges and
budgets. Every input is driven by BUFx4_ASAP7_75t_R and every output
loads 10 fF. The ADC inputs are valid 100 ps to 578 ps after clk_fs and
the attenuator word is due 578 ps after clk_att at the pin. The lanes are
due 1.6 ns after lane_clk at the pin, and the register port has 4.0 ns in
and out.

Band ports are all on its south edge, and every band input and output is
registered at the boundary, except coef_data, which the first polyphase
stage captures. Band budgets are 50% of the port's clock on each side,
against the mean register clock, with BUFx4 drivers and 5 fF loads.

The top has N_SCAN = 10 scan chains: chains 0 to 7 are the two chains of
each band (L1 first), chain 8 holds the top's clk_fs and clk_q registers
and chain 9 its clk_cfg registers.

9.1 ADC window
--------------

The ADC launches each sample on the clk_fs edge at its own pin, so the
window counts from clk_fs at the pin and the capture registers see the
full insertion delay of the clock tree. The 17 capture registers
(``u_adc_capture``) are ordinary sinks of the top's clk_fs tree, and each
data input carries a chain of delay cells right behind its port buffer.
With the insertion delay C at the capture register, the data delay D from
the pin to its D input, the period T and the uncertainties of section 3.1,
the window is met at every corner where

.. code-block:: text

   hold:   100 ps + D(early) >= C(late) + 8 ps + t(hold)
   setup:  578 ps + D(late) + t(setup) + 27 ps <= T + C(early)

With t(setup) near 16 ps at SS and t(hold) near 7 ps at FF, D may lie
from about 85 ps below C to about 268 ps above it, less the derates.
Both bounds move with C, so the chain is sized from the insertion that
the built tree gives. The chain cells (BUFx2_ASAP7_75t_L) gain more speed
from SS to FF than the SLVT clock buffers, so hold at FF binds ahead of
hold at SS. The flow adds cells to each chain until setup at SS and the
worse hold are equal within one cell (stage 4_adc, placement wires), and
trims the chains again on extracted wires after routing (stage 5_skew).

The window of run T6 is given in the following table (extracted wires,
5% derates). The slack rows give the worst of the 17 inputs, and the
other rows their range.

==================================  ===============  ===============
Figure (ps)                         SS               FF
==================================  ===============  ===============
Capture insertion C, late           325.8 - 337.3    201.8 - 211.2
Data delay D, pin to D input        457.3 - 486.5    198.4 - 215.9
Setup slack                         +75.9            +209.7
Hold slack                          +141.3           +84.7
==================================  ===============  ===============

The data delay is the late one at SS and the early one at FF. The chains
hold 297 cells in all, 16 to 18 an input. Sign-off's own timing of run T6
gives the ADC inputs +169.9 ps of setup at TT.

In the released layout (run T10) the chains hold 302 cells, and flat
timing meets the window with +82.2 ps of setup at SS and +83.7 ps of hold
at FF.

10 Floorplan
============

The four bands stand in one row, L1 to E6 from west to east, each 2:1
with its long edge south on the strip. Each is sized from its
synthesized cell area, scan flip-flops included, at 58% starting
utilization. Channels between bands are 10 um. The strip below holds the
top logic and the four SRAMs, one under each band. The SRAMs stand
upright, never rotated by 90 degrees, so that their M4 supply straps stay
horizontal and their M4 pins stay reachable. Because rd_out lies at the
low end of the pin edge, only MX (pins west) and R180 (pins east) put it
nearest the band. ADC capture, AGC and the attenuator registers lie at
the west end, the output mux and lane registers at the east end,
``reg_port`` and ``reg_bridge`` below the middle channel, and the sample
pipeline and register bus along the north side of the strip. Register
port pins sit on the north edge above the middle channel.

The derived sizes are given in the floorplan document. The band outline,
88.020 x 44.010 um (3,874 um2) at 58% starting utilization, was fixed at
RTL freeze and is held as a goal of the band's sign-off.

11 Power
========

Bands route on M1 to M6 with their grid on M1, M2, M5 and M6, and supply
pins on M6. The top routes signals on M2 to M7 and carries its grid from
M1 to M9, with M8 and M9 for supply alone. Vertical M7 straps cross the
bands' M6 pins and meet the M8 straps. The static drop from bump to cell
is at most 3% of the supply, shared as 0.5% inside each band and 2.5% in
the top grid. In the top's analysis each band carries the power of its
own sign-off run on the sustained workload and each SRAM 3 mW over its
own figure.

The top is fed from bumps on one 25 um grid in a checkerboard of VDD and
VSS, so that inside the bump array every cell has a bump of each rail
within 25 um. Each bump lands on
the crossing of an M8 and an M9 strap of its own rail, where the grid
carries both rails as strap pairs. The grid and its derivation are in
the Kandy-DDC floorplan, sections 6 and 7. The drop per rail is given in
the following table.

=====  ==========  ===================  ===================
Rail   Limit       Expected (T3 cells)  Measured (T7)
=====  ==========  ===================  ===================
VDD    2.5%        1.26%                0.90%
VSS    2.5%        1.07%                0.76%
=====  ==========  ===================  ===================

12 Clock trees
==============

clk_fs has a placed trunk along the strip from the west pin, tapped to
each band's clk_fs pin and to the top's clusters, with the nearer taps
delayed so that all registers, the far band's included, arrive within
100 ps of each other and below 595 ps. Divider flip-flops are clk_fs
registers with timed paths to their neighbours, so they lie within the
80 ps clk_fs skew of their level, and the divided trees are shallow to
stay below 714 ps. Clock cells are LVT or SLVT. The budget for the far
band (E6, about 440 um from the pin) is given in the following table.

========================================================  ========
Segment                                                   Budget
========================================================  ========
West pin to E6's clk_fs pin, buffered trunk on M7         240 ps
Band clk_fs tree to its registers                         240 ps
Divider tap, ahead of the clk_fs leaves                   80 ps
Divider clock to output and clock mux                     120 ps
clk_h and clk_q trees                                     180 ps
========================================================  ========

The top divider sits mid-strip, and its clk_q tree (four SRAMs and the
lane registers across about 400 um) is balanced to within 100 ps of every
band's clk_q. The attenuator registers and clk_att share one clock
buffer, as do the lane registers and lane_clk. The top clk_q tree has
three levels of buffers after the clock mux: a root buffer beside the
mux, one relay for each group of sinks (the groups part where the sinks
leave a gap of more than 30 um along the strip) and leaf buffers over
clusters of at most 24 sinks. Each SRAM clock pin takes a buffer beside
the pin, and the four hang on one relay above the middle of the SRAM
row, fed by a second root buffer beside the mux, so that the SRAMs come
as many buffers after the mux as the registers and their long wires load
neither the mux nor the register tree. An SRAM that would come more
than 10 ps ahead of the mean clk_q register arrival is delayed by cells
ahead of its buffer. The inverter between the divider flop and the clk_q
mux is an INVx3 SLVT cell.

The trunk's wires come out faster when routed than the placement
estimate gives, so the band pins are balanced again on the routed layout
with extracted wires. Each band's earliest and latest register follow
from its pin arrival and the clock tree paths of its timing view, with
the late derate applied. The common pin arrival is chosen that gives the
least skew across the levels at SS and FF together, with the band's own
register spreads of its routed run (68.3 ps on clk_fs, 15.4 ps on
clk_q). Each band's delay chain gains or loses a cell for every chain
cell's delay that its pin lies off that arrival; once all lie within
half a cell, every cell of each chain is resized in turn, and a chain
whose sizes fall short is tried one cell shorter or longer. The rounds
end when every pin lies within 5 ps of that arrival, or no size or
length comes nearer, or four rounds have been routed.

13 Scan
=======

Flip-flops are swapped for SDFHx1 after the floorplan (QN only, so chains
invert) and stitched by location after global placement: two chains in
each band and two at the top, so that no chain step crosses a
functional clock domain. Clock gates are ICG cells whose SE pin
takes scan_en, so that shift paths behind them stay timed.

The top's flip-flops are split by their functional clock. Chain 8 takes
the clk_fs flip-flops and then the clk_q ones, and chain 9 the clk_cfg
ones, so that the only step between two functional clocks is the
synchronous one from clk_fs into clk_q. In shift every flip-flop runs on
clk_fs, the clk_cfg ones through their clock mux. The chains of release
1.0, as stitched in run T5, of release 1.1 and of release 2.0, as the
scan shift simulation found them on the 2.0 layouts, are given in the
following table, with the chains of release 2.1 as its ECO stage reports
them. The spare flip-flops (floorplan derivation, section 8) are on no
chain, apart from the two that release 2.1 wired into band chain 0
(section 17.5).

===========  ==========================  ====================  ===============  ===============  ===============  ===============
Chain        Ports                       Flip-flops            Release 1.0      Release 1.1      Release 2.0      Release 2.1
===========  ==========================  ====================  ===============  ===============  ===============  ===============
0, 2, 4, 6   scan_in[k] to scan_out[k]   band chain 0          1,091 inverted   1,093 inverted   1,092 true       1,094 true
1, 3, 5, 7   scan_in[k] to scan_out[k]   band chain 1          1,090 true       1,090 true       1,091 inverted   1,091 inverted
8            scan_in[8] to scan_out[8]   top clk_fs and clk_q  1,192 true       1,192 true       1,192 true       1,192 true
9            scan_in[9] to scan_out[9]   top clk_cfg           251 inverted     251 inverted     251 inverted     251 inverted
===========  ==========================  ====================  ===============  ===============  ===============  ===============

Release 2.0 is stitched afresh from its own placement, with QINV and its
copy in the band from synthesis on, so the band's two chains split its
2,183 flip-flops differently from 1.1.

The QINV ECO of release 1.1 added two flip-flops to each band, QINV and
its held copy, both on clk_fs, to band chain 0 after the nearest chain
member, so that chain grew by two and kept its polarity.

Chains 0 to 8 must differ in length by no more than 10% of the longest,
because the longest sets the shift time. Chain 9 is shorter by design,
because the clk_cfg flip-flops are kept apart from the sample side. The
RTL ties scan_out[8] and scan_out[9] low. In layout each is driven by an
AND of test_mode and its chain's last QN, as the RTL gates the band
chains' outputs, so every scan output is low in ``func``.

The flow SDC is the functional one with scan_en left free and test_mode
held at 0, so that hold repair sees the shift paths behind the clock
gates while every divided clock keeps its functional period. Holding
test_mode at 1 there would time the whole design on clk_fs through the
bypass muxes and drop the clk_cfg crossing bounds. No chain ends on a
synchronizer's first stage.

The band has one timing view per corner for both of the top's modes. It
is written with test_mode at 0 and scan_en free, so that it carries the
D and SI checks and the scan_out arcs. The band's scan outputs leave
through a buffer, and the top gates them with test_mode.

14 Q inversion
==============

Release 1.1 added QINV (section 5.8) to the signed-off layouts of release
1.0 by a functional ECO. Release 2.0 carries it in the sources: the RTL,
the model, the testbench and the band constraints hold the change, and
both levels are built with it from synthesis on.

QINV is a clk_fs register written at any count, so the output register
never reads it directly. The requantizer takes a copy at every step of
the counter to 4p + 1, three clk_fs cycles before the next clk_q edge, as
the window settings are taken, and an RTL assertion holds the copy stable
at every clk_q edge and in the three clk_fs cycles before it. The band
constraints give the path from the copy to the clk_q registers a hold
multicycle for that reason. The XOR of the Q sign stands ahead of the
output port register, so the band's port timing and the arcs of its views
keep their form.

15 Power recovery
=================

Each level's flow ends with a power recovery stage on its routed and
filled database (``11_final`` in the band, ``6_final`` at the top), which
turns setup slack into lower power with no change of function, clock
tree, placement, port timing or scan, and writes the level's final
database (``12_power``, ``7_power``) that the GDS, the views and the
hand-off read (``flow/power.mk``). Release 1.2 ran the same stage on the
1.1 layouts.

The stage first classifies every cell. Kept as they are: every cell that
sources, gates or carries a clock (the cells that a clock port reaches
through combinational cells, the register clock gates among them, the
registers and gates of the select and enable cones of those cells, and
every register that clocks another), the band's clock unit (divider
counters, their sync and the reset distribution) and the top's, every
cell from an input port to its first register and from the last register
to an output port with both registers (the coefficient capture cone and
the ADC capture delay chains included), the scan enable and test mode
buffers, the spare cells, and the macros. Then, from whole-design timing
of the start in func and shift at SS and FF, it also leaves out every
cell whose hold slack lies within 3 ps of that mode and corner's worst,
the cells on the data nets of those cells, the registers on the clock
nets of the registers that launch those paths, and the registers of the
clocks that the port budgets count from (clk_fs at the band, clk_fs and
clk_cfg at the top): the budgets follow the mean arrival of those
registers, which a register's clock pin capacitance moves.

On the cells that remain, threshold-voltage swaps (SLVT to LVT, LVT to
RVT, same footprint) and downsizes to the narrowest allowed size of the
same function are chosen at SS in func, in order of power saved on the
workload per picosecond of setup slack used, while the least slack through
the cell stays at or above a guard of 20 ps (or the start's worst path,
where that lies lower) and a downsize slows its output edge by at most
half, up to 100 ps. The swaps are applied first; they keep every wire.
The downsizes follow on the accepted swaps: each cell keeps its origin,
its nets are rerouted by the common reroute procedure, and the gaps take
fill. A batch is accepted only if setup at SS in func stays at +10 ps or
more and hold in each mode and corner lies no more than 0.5 ps below the
start's and never below +3 ps, with no new slew, capacitance or fanout
violator; otherwise the changed cells near the misses are taken out and
the batch is applied again from the start, and a batch that is not
accepted in four rounds is dropped.

The hold guard is relative because the flow meets its 10 ps hold margin
on its own estimate, so the start lies a few picoseconds under it in some
mode and corner on the stage's whole-design timing: a guard at the flow's
margin would refuse every batch, even the swaps, which move hold by
tenths of a picosecond. The 0.5 ps allows for that movement, and the
+3 ps floor keeps a margin above sign-off's zero for the difference
between the stage's timing and sign-off's.

16 Register clock gates
=======================

Release 2.0 is a respin of both levels that stops the clock of every
register group that holds its value through an enable. Ports, pins,
function and QINV are those of release 1.x, and every output of the top
and of each band is the same at every clk_fs edge. Each group is clocked
through a ``clock_gate`` instance (``ICGx1_ASAP7_75t_R``) written beside
it in the RTL and named ``u_cg_<group>``, and its gated clock net is named
``clk_<group>_gated``. No other instance carries the prefix ``u_cg_``,
because the layout flow finds the gates by it. Synthesis keeps the
instantiated gates and infers none. The registers keep their own load
condition, so a gate only stops a clock whose edge would load nothing.

16.1 Gates and enables
----------------------

A gate's enable is the load condition of its registers OR their
synchronous reset term (for example ``write_freq || !rst_n``), so a
gated register still takes its reset. Registers without a reset have a
gate that opens on the load alone. The test enable of every gate is
scan_en, so every gate is open in ``shift``. A gate drives at most 24
clock pins. A larger group gets one gate for every 16 to 24 bits on the
same enable, so a 32-bit word has two gates of 16 (``u_cg_freq_low``,
``u_cg_freq_high``). The divider gates ``u_clock_gate_mac`` and
``u_clock_gate_req`` of ``band_clocks`` are those of release 1.x.

A band holds 25 gates: the register file (8), the NCO's frequency word in
effect (2), the requantizer's window copies (3) and the halfband pairs and
even results on clk_fs and clk_h (6 each). The top holds 47: the AGC
histogram (8), the register bridge's band bus launch (8), read data (2),
top registers (5) and clk_q copies (2) on clk_fs, the coefficient read
hold (8) and held sets (1) on clk_q, and the held access, row command,
command value and staging words (15) on clk_cfg.

The following registers are gated and have no reset. Each keeps whatever
it last loaded, as in release 1.x.

==================  ===============================================  ========
Unit                Registers                                        Clock
==================  ===============================================  ========
``halfband_fs``     Even result and output pair, I and Q             clk_fs
``halfband_h``      Even result and output pair, I and Q             clk_h
``requantizer``     Window length, target, step, start threshold     clk_fs
``reg_bridge``      Held write, address and data of an access        clk_cfg
``reg_bridge``      Read data of an access                           clk_fs
``coef_access``     Held row command and the four staging words      clk_cfg
``coef_access``     Coefficient read hold                            clk_q
==================  ===============================================  ========

16.2 Ungated registers
----------------------

The following registers stay on their free clock:

* Registers on a port budget, the first from a pin and the last to a pin,
  the band's read-back register bus_rdata among them. The budgets count
  from the mean clock arrival of these registers, which a gate upstream
  would move.
* Synchronizer and reset-synchronizer flip-flops, which must sample at
  every edge.
* The divider counters and the sync and reset logic of ``band_clocks``
  and ``top_clocks``, which make the divided clocks and the resets.
* The ADC capture, attenuator and lane registers. They share a buffer
  with clk_att or lane_clk, or meet the ADC window of section 9.1.
* Groups of fewer than 8 bits. A gate's clock pin draws as much as two
  registers', so a smaller group saves little and adds an enable.
* Groups whose enable is high at more than half of the workload's clock
  edges, and registers that load at every edge. The AGC's holdoff counter
  is one: its enable is high at 9,964 of the workload's 9,967 clk_fs edges,
  because the loop runs on the manual word there.

16.3 Enable timing
------------------

A gate sits upstream of its registers in the clock tree, so the gated
clock arrives 60 to 120 ps early at SS and the enable has that much less
than a clk_fs period. No enable is registered one cycle earlier. Each is
a register output or a decode of registers a few gates deep, and timing
of the first synthesis at SS with ideal clocks (gate setup included)
leaves the slack at the gates' enable pins given in the following table.

========================================  ======================================  ==========
Gate enable                               Worst start                             Slack (ps)
========================================  ======================================  ==========
Band register file, ``write_freq``        reset tree register ``rst_regs_n``      348.8
Requantizer window load                   counter ``count``                       431.4
Requantizer window load                   window position (clk_req)               441.9
Halfband 1 pair and even result           counter ``count``                       444.9
Top AGC histogram                         ``increment_last``                      418.8
Top clk_q copies                          ``divided_load``                        479.7
========================================  ======================================  ==========

The requantizer window load (``count == 0`` and the first output of a
window, from frame_start or a zero window position) is the deepest, four
gates with a fan-out of 54. Its position and frame_start launch on clk_q,
whose tree arrives about 226 ps after clk_fs (run T10, 576.9 against
350.9 ps), so with the gate 120 ps early about 95 ps remain for wires and
derates. It is the first enable to register one cycle earlier if the
placed band misses there.

16.4 Gate table
---------------

Each gate's enable activity is the fraction of its input clock's rising
edges at which the enable is high during the testbench's workload run
(``make gate-activity``), and its bits are the clock pins on its gated net
in the synthesized netlist. The clock pin power saved by a gate is
bits x 1.1 uW x (1 - activity) x f / f(clk_fs) - 2.2 uW x f / f(clk_fs),
with f the frequency of its clock. Band figures use the activity of the
L1 band, which the band's sign-off power reads. The gates are given in
the following tables.

.. include:: gate_table.rst

16.5 Gates in the layout
------------------------

The flow finds the gates by their prefix (``u_cg_`` on an ICG cell) just
before the clock tree, takes each out of any placement region that holds
it (the top's regions take cells by name, and the register bridge's
registers stay free under the bands while its gates would belong to the
middle region), moves it to the centroid of the clock pins that it drives
and legalizes it, and gives every gate of one clock the cell of
that clock's largest branch: ``ICGx3_ASAP7_75t_SL`` up to 12 clock pins
and ``ICGx5_ASAP7_75t_SL`` up to 24 (``CLOCK_GATE_CLASSES``). The gates
are SLVT like the tree's buffers, so that gated and free branches keep
their relation from SS to FF. Repair never resizes a gate, as ICG cells
are not in its cell list.

At the top, a gate whose registers span more than ``CLOCK_GATE_SPAN``
(40 um) along the longer side of their bounding box at placement is
cloned first, one copy for every 40 um or part of it. The copies share
the gate's clock, enable and test enable, take its name with the suffix
``_copyN``, and each drives one run of the registers along that side. The
bus launch registers stand between the register bridge and their band's
pins, and one gate over such a span gave its clock pins more slew than
the 60 ps limit allows.

The tree builder takes each gate as a sink of its clock's tree and builds
a small tree under it; it taps the gate earlier by the delay of that
tree, and it may hang a buffer under the gate. After the tree, each
buffer under a gate is taken out and its registers hang on the gate's
own net, so every gate drives its registers directly as a leaf. A gate
whose registers then arrive more than ``CLOCK_GATE_TOLERANCE`` (8 ps) from
the mean arrival of the free registers of its clock at SS tries the
``CLOCK_GATE_TRIES`` (6) tree nets within ``CLOCK_GATE_REACH`` (30 um)
whose driver's arrival lies nearest the arrival that would close the gap,
each with the placement's wires estimated again, and keeps the one that
brings its registers' mean nearest the free mean, its own tap among them.
The driver's arrival alone leaves out the wire to the gate, which on taps
up to 110 um away made gated groups 35 ps early or late. The clock report
gives the gated and free sinks of each clock and level apart and each
gate's registers against the free mean.

16.6 Cells and power
--------------------

The cells of the first synthesis of each level (SS libraries, the same
script) against the RTL of release 1.1 are given in the following table.

=========  ========================  ========================  =============
Level      Release 1.1               Release 2.0               Change
=========  ========================  ========================  =============
ddc_band   13,111 (10,926 logic,     13,147 (10,937 logic,     +36 cells,
           2,183 flip-flops,         2,183 flip-flops,         +8.7 um2
           2 gates), 1,926.9 um2     27 gates), 1,935.6 um2
ddc_top    5,664 (4,221 logic,       5,762 (4,272 logic,       +98 cells,
           1,443 flip-flops,         1,443 flip-flops,         +9.5 um2
           0 gates), 817.4 um2       47 gates), 826.9 um2
=========  ========================  ========================  =============

Release 1.2 drew 4.2422 mW a band and 2.6875 mW in the top's own cells at
SS on the workload. Less the saving of the gate table, release 2.0 is
predicted at 4.0119 mW a band (target 4.10 mW) and 2.2300 mW for the top's
own cells (target 2.45 mW), so both targets are met by the prediction.
The prediction counts register and gate clock pins only. The enable logic,
the gated clock nets and the rebuilt clock trees are not in it, and the
1.2 figures come from recovered layouts that the respin does not keep.

17 Release 2.1: threshold rail flag by a metal-only ECO
=======================================================

Release 2.1 adds STATUS.QRAIL to each band (section 5.8 and the Kandy-DDC
interface, section 4.3) as a change in metal only on the release 2.0
layouts. The cells of 2.0, their places and fill stay as they are, and
the new logic is wired from the spare cells that 2.0 placed for this
purpose (section 16, spare groups). The 2.0 RTL, model, testbench and
scripts are kept, so that make rebuilds the 2.0 databases, and the
function is added by patches in ``eco/qrail/`` that make applies to a
copy of the sources.

17.1 Logic
----------

The patched RTL adds two registers. The rail flag in ``requantizer`` is
taken on clk_req with the step::

    rail = loop reset released and window end and clamp
    clamp = (count > QTARGET and T + QSTEP > 2^18 - 1)
            or (count < QTARGET and T - QSTEP < 0)

The clamp ends the loop's longest cone, so a clk_fs register sampling it
directly would have about 160 ps less than the clk_req capture and fail
setup. The sticky register in ``band_regs`` runs on clk_fs::

    set   = rail and req_enable and count[2]
    clear = write of STATUS with data bit 1
    QRAIL = 0 in the band's register reset, else 1 on set, else 0 on
            clear, else held

req_enable is high only at counts 1 to 4, and count 4 follows the clk_req
edge that stepped T, so the sticky register takes each step's flag once,
at the next clk_fs edge. A stopped band has req_enable low and never sets
QRAIL. A band whose loop is held in reset by a resync registers rail = 0.
The read-back adds QRAIL to bit 1 of the STATUS read. The band
constraints need no change: the new paths are single cycle on the
existing clocks, clk_req being clk_q behind its gate.

17.2 Terms and gates
--------------------

The ECO takes each term from a net of the 2.0 netlist that carries it.
The nets are found by simulating the 2.0 netlist's logic from 2,048
random register states, a quarter of them biased to rare ones and a
quarter to common ones, and half of them ending a window, and comparing
every net with each term of the patched RTL computed from the same
states. The net finder also checks itself: the next state of each of the
18 threshold bits that it computes matches the D net of its register.
Where no single net gives a term, the term is built from spares out of
nets that give its factors. The equivalence check of sign-off proves the
result against the resynthesized patched RTL. The 17 gates and two
flip-flops, all spares, are given in the following table.

=====  ==================  =============================================  ================
Group  Spare               Function                                       Output net
=====  ==================  =============================================  ================
1,0    aoi22_0             not ((window end and count > QTARGET and       qrail_clamp_n
                           carry of T + QSTEP) or (window end and count
                           < QTARGET and borrow of T - QSTEP))
1,0    inv_0               loop reset (from the loop's reset released)    qrail_loop_reset
1,0    nor2_0              rail flag D                                    qrail_flag_d
1,0    sdfh_0              rail flag, clk_req                             qrail_flag_n
1,0    nor2_1              req_enable and count[2]                        qrail_step
1,0    inv_1               rail flag                                      qrail_flag
1,0    nand2_0             not set                                        qrail_set_n
0,0    nor2_0              address = 0x09                                 qrail_address
0,0    inv_0               address /= 0x09                                qrail_address_n
0,0    nor2_1              read port and register reset released          qrail_read
0,0    aoi22_0             address = 0x09 and QRAIL                       qrail_read_bit
0,0    nand2_0             not (read of QRAIL)                            qrail_read_n
0,0    nand2_1             bus_rdata[1] D: 2.0 value or read of QRAIL     qrail_read_data
0,1    nor2_0              write port and address = 0x09                  qrail_write
0,1    nand2_0             not clear (reset released and data bit 1)      qrail_clear_n
0,1    inv_0               QRAIL                                          qrail_status
0,1    nand2_1             not (QRAIL and not clear)                      qrail_hold_n
0,1    aoi22_0             QRAIL D: reset released and (set or hold)      qrail_status_d
0,1    sdfh_0              QRAIL, clk_fs                                  qrail_status_n
=====  ==================  =============================================  ================

Four terms had no single net and were built: the STATUS address (from
the two partial address decodes of the register file), the STATUS write
and the read with reset released (from the port registers), and the
clamp of a window end (from the loop's window-end-and-above and
window-end-and-below selects, its raised select and its borrow). The
register of bus_rdata[1] takes its D from the last read-back gate, and
the 2.0 inverter that drove it keeps its input and drives nothing. The
loop's reset is taken from the net that carries it released, through a
spare inverter, because the only net that carries it directly has wires
on M5, which the ECO does not touch.

17.3 Layout
-----------

The ECO stage starts from the 2.0 band's final DEF. It connects the
spares as in the table, joins the flag's clock pin to the clk_req leaf
with the nearest sink and the QRAIL register's to the nearest free
clk_fs leaf, and reroutes only the nets whose pins change. Every other
net is held as a special net with its 2.0 shapes, so that the router
moves no neighbour and no clock trunk. A net that only gains a pin keeps
its 2.0 wires and gets a stub where the router leaves them, and a net
that loses a pin (a tie net of a used spare, the SI net of a chain step,
the 2.0 driver of bus_rdata[1]) is routed again. The changed nets are
routed on M2 to M4 only, and a net whose 2.0 wires reach above M4 may
not be touched, so V4 and every layer from M5 up keep their 2.0 shapes.
The global router does not count the held wires, so layer adjustments
of 0.95, 0.7 and 0.2 on M2, M3 and M4 stand for their share of the
tracks and keep the guides where tracks are free.

The choice of the three groups decides the route. With the status
register and its read-back in one group (0,0), the pins of eight used
cells in a group about 2 um wide and the nets from the register file
along one row left 3 to 44 router violations in every layer setting
tried (M2 to M4 or M2 to M5, adjustments from none to 0.95 on M2); only
letting the router move six neighbouring nets closed one of them. With
the read-back in group 0,0 beside the register file's decode and the
status register in group 0,1 above it, the route closes with no
violation and every neighbour held. The masks that change, the nets
behind them and the figures of the run are in the ECO's run record.

17.4 Timing
-----------

The new paths are clk_req to clk_req into the flag (the loop's cone and
two gates), clk_req to clk_fs from the flag into the QRAIL register, and
clk_fs to clk_fs for the clear, hold and read-back, all single cycle
with no exception. They are held to the configurations' +10 ps setup
goal at SS in func and met in hold at FF in both modes by the routing
alone: no spare buffer was needed. The loop's own paths lose a few
picoseconds to the taps and their rerouted wires.

17.5 Scan
---------

Both flip-flops join band chain 0, the chain that passes within 1.1 um
of their groups, where chain 1 passes no nearer than 19 um. Each goes in
between the two nearest chain flops on its own clock tree, the flag
between two clk_req registers of the threshold and the QRAIL register
between two clk_fs registers of the sine table, so the shift paths into
and out of them have little skew. Chain 0 grows from 1,092 to 1,094
flip-flops against 1,091 in chain 1. Each spare flip-flop gives QN only,
so the two together leave the chain's polarity as it was. The ECO stage
rewrites the chain report that the scan shift simulation reads, and no
scan coverage is lost.

18 Release 3.0: the 16-tap derivative ddc16
===========================================

Release 3.0 adds ddc16, the channelizer at TAPS = 16, as a part of its
own beside the release 2.1 part, which is kept as it is. The requirements
allow a band of 16 taps at the same output rate, and a receiver that
tracks only strong open signals needs no more selectivity than that.
ddc16 has the function of release 2.1, QINV and QRAIL included, with the
same clocks, modes, resets, port budgets, floorplan rules and targets. It
is a new implementation from RTL with its own memories, outlines,
layouts, sign-off and hand-off.

18.1 Part
---------

The levels are the modules ``ddc16_band`` and ``ddc16_top``, whose
parameter defaults are the 16-tap values. Sign-off overrides no
parameter, the top instantiates a hardened band without an override and
the testbench sets none, so the part must be chosen by module. Both
levels are built from the release 2.1 copy of the sources (``eco/qrail/``
applied) with the patch set of ``eco/ddc16/`` applied after it. The patch
set renames the band, the top and the SRAM wrapper (``ddc16_coef_ram``),
gives ``polyphase`` and ``coef_access`` the 64-bit row, and sets the ID
value and the SRAM derate of the top constraints. The base sources still
build releases 2.0 and 2.1 exactly, and make signoff compares the final
DEFs of runs B23, T19 and B24 with the release records
(``release-sums``).

The differences from release 2.1 are given in the following table. Every
port, register and function not listed is that of release 2.1, the scan
ports included.

============================  =================================  =================================
Item                          Release 2.1                        ddc16
============================  =================================  =================================
Band and top modules          ``ddc_band``, ``ddc_top``          ``ddc16_band``, ``ddc16_top``
TAPS                          32                                 16
Multipliers                   16, 8 for I and 8 for Q            8, 4 for I and 4 for Q
Delay line                    26 complex samples                 10 complex samples
Accumulator                   34 bits                            33 bits
History of an output          60 pairs                           28 pairs
SRAM of a band                fakeram_256x128, 16.72 x 84.0 um   fakeram_256x64, 16.72 x 42.0 um
Coefficient row               128 bits                           64 bits
Band port coef_data           [127:0]                            [63:0]
============================  =================================  =================================

18.2 Polyphase and coefficient rows
-----------------------------------

The polyphase formula of section 5.7 holds at TAPS = 16. Each clk_q cycle
uses four taps of one row for I and four for Q, so the band has eight
multipliers, at line positions d(m) = 0, 1, 8 and 9 for m = 0 to 3. The
scaling is the same ``>>> 15``, so a given set of taps gives about half
the amplitude that a 32-tap set of the same values gives.

The largest sum is 16 x 2^15 x 2^12 = 2^31, which needs the 33 bits of
the accumulator as a signed value (the RTL derives the width from TAPS).
z keeps its 19-bit port and lies within 2^16 in magnitude. As in section
5.8 only the lower clamp of the requantizer can be reached from the
ports, since T + QSTEP stays below 2^16 + 2^8.

Each band's SRAM is one fakeram_256x64 of the ASAP7 platform. Like the
256 x 128 macro it has a typical view only, so its path figures carry the
10% derate. It holds 64 sets of four 64-bit rows. Row 4 * set + p holds
in its lane m (bits 16m + 15 to 16m, m = 0 to 3) the tap
g[d(m) + 6 - 2p], and every lane is used. The read latency is L = 2 clk_q
cycles as in section 7, so the sequencer addresses row
4 * set + ((p + 2) mod 4), and rd_out drives the band's coef_data[63:0]
directly.

An output uses the 2 * TAPS - 4 pairs before its frame's first pair, so
the register-to-effect windows that count this history are shorter on
ddc16: the first output with only a new blank setting, and the outputs
left undefined after a DIVTEST skip or a resync. The model derives them
from TAPS, and the Kandy-DDC interface gives them for each part (section
3.4). Frame and lane timing at the pins are those of release 2.1.

18.3 Registers
--------------

The registers that differ from release 2.1 are given in the following
table.

============  ======================  ===========================================================
Address       Register                ddc16
============  ======================  ===========================================================
0x000         ID                      0x4B443136 ("KD16"), against 0x4B444443 on release 2.x
0x020, 0x021  COEF_DATA0, COEF_DATA1  row bits [31:0] and [63:32]
0x022, 0x023  COEF_DATA2, COEF_DATA3  written and read back, never stored in a row, 0 after a
                                      completed row read
============  ======================  ===========================================================

A row write stores COEF_DATA0 and COEF_DATA1 and leaves all four staging
words as they were. A completed row read loads the row into COEF_DATA0
and COEF_DATA1 and clears COEF_DATA2 and COEF_DATA3. Software can tell
the parts apart by ID alone.

18.4 Size and power estimates
-----------------------------

The estimates were made before the first layout from the release 2.0
layouts (runs B23 and T19) and their power breakdown by unit, which was
taken on the routed layouts ahead of power recovery. The power figures of
release 2.0 in the table are those of sign-off at SS on the workload. In
the 2.0 band the polyphase holds 8,452 of the 15,132 cells, 873 of the
2,183 flip-flops and 0.92 mW of the band's power, the clk_q pins of its
registers included. At 16 taps it keeps half of its multipliers and 10
of its 26 line entries, so about half of its cells and power go and about
391 of its flip-flops stay. The top loses the upper half of the
coefficient read hold (64 flip-flops, four gates and their read-back
select, about 200 cells) and is otherwise the 2.1 top. The estimates are
given in the following table.

==========================  ===========  ===============  =============================================
Quantity                    Release 2.0  ddc16 estimate   Derivation
==========================  ===========  ===============  =============================================
Band cells, laid out        15,132       about 11,000     15,132 - 8,452 / 2
Band cells, synthesized     13,147       about 9,500      at 2.0's 1.15 cells laid out for each
                                                          synthesized cell
Band flip-flops             2,183        about 1,701      2,183 - 873 + 391, about 852 a chain
Band power at SS            4.005 mW     about 3.55 mW    4.005 - 0.92 / 2
Top cells, laid out         9,596        about 9,400      9,596 less about 200, plus four SRAMs
Top own cells' power at SS  2.110 mW     about 2.1 mW     2.110 less the read hold's upper half, which
                                                          is gated and idle on the workload
==========================  ===========  ===============  =============================================

18.5 First synthesis
--------------------

The first synthesis of each level (SS libraries, the script of release
2.0) is given in the following table against that of release 2.0.

=============  ========================  ========================  =============
Level          Release 2.0               ddc16                     Change
=============  ========================  ========================  =============
band, run B25  13,147 (10,937 logic,     9,461 (7,731 logic,       -3,686 cells,
               2,183 flip-flops,         1,703 flip-flops,         -554.0 um2
               27 gates), 1,935.6 um2    27 gates), 1,381.6 um2
top, run T21   5,762 (4,272 logic,       5,357 (3,935 logic,       -405 cells,
               1,443 flip-flops,         1,379 flip-flops,         -54.9 um2
               47 gates), 826.9 um2      43 gates), 772.0 um2
=============  ========================  ========================  =============

The band lies within 0.5% of its estimate in cells and within two
flip-flops of it. In the estimate's terms it has lost 3,686 synthesized
cells, or about 4,240 laid out at 2.0's ratio, which is 50% of the 2.0
polyphase. The corrected estimate is therefore about 10,900 cells laid
out and 4.005 - 0.50 x 0.92 = 3.54 mW, both within the rounding of the
first. The cells of the placed band of run B25, on the outline that
counts the spare groups, are given in the following table. The clock
tree, hold repair and routing add to them.

============  ======
Kind          Cells
============  ======
Flip-flops    1,715
Clock gates   27
Buffers       3,009
Logic         5,416
Taps          398
Total         10,565
============  ======

The flip-flops include the 12 spare flip-flops, and the other 1,703 form
the band's two chains. The top has lost 405 synthesized cells (64
flip-flops, four gates and 337 logic cells), about twice the estimate's
200. At 2.0's ratio of 1.67 cells laid out for each synthesized cell, the
top is now estimated at about 8,900 cells plus four SRAMs. The power
goals stand as set.

18.6 Goals
----------

Every target of the requirements applies to ddc16 at the mission's
utilization and layers. The configurations add the goals in the following
table.

=======================================  =====  ===============  ==============================================
Goal                                     Level  Value            Reason
=======================================  =====  ===============  ==============================================
Power at SS on the workload              band   at most 3.70 mW  about 3.55 mW expected (section 18.4), with
                                                                 room for the estimate
Power of the top's own cells at SS on    top    at most 2.45 mW  the goal of release 2.0, since the top's logic
the workload                                                     is that of 2.1 less half the read hold
Setup at SS in func                      both   at least +10 ps  the floor of the power recovery stage
                                                                 (section 15)
Die area                                 band   at most 2,857.7  the outline of run B25 with its spare
                                                um2              groups, 75.600 x 37.800 um (Kandy-DDC
                                                                 floorplan, section 9.1)
=======================================  =====  ===============  ==============================================

The band's die area is a goal of its configuration until the derivative's
RTL freeze, when it joins the locked limits. Every power figure of the
top that includes the SRAMs rests on their typical-only model and is an
estimate. The goal on the top's own cells leaves them out.

18.7 Clock trees and scan
-------------------------

The clock tree rules of sections 12 and 16.5 hold for both levels. The
top's trunk, delay chains and balance across the levels are sized from
the latencies and spreads of the ddc16 band, never from those of 2.0. The
band figures were measured behind the band's clock pin at SS on the
routed database of the first layout of run B25, before its outline
counted the spare groups, and the top's clock settings rest on them. They
are given in the following table.

======  =============  ===========  ========  ===========
Clock   Earliest (ps)  Latest (ps)  Mid (ps)  Spread (ps)
======  =============  ===========  ========  ===========
clk_fs  113.8          174.3        144       60.5
clk_q   289.8          301.8        296       12.0
======  =============  ===========  ========  ===========

The band keeps two chains, and the top keeps the ten scan ports. The band
chains of ddc16 are much shorter than those of release 2.x, so each band
chain ends at the top with a tail of an even number of top clk_fs
flip-flops taken out of chain 8, between the band's scan_out pin and the
test_mode gate of its scan_out port. This keeps chains 0 to 8 within 10%
of each other and leaves every band input as the RTL drives it, which
the top's equivalence check compares with scan_en held at 0. The chains
are derived in the Kandy-DDC floorplan, section 9.7.
