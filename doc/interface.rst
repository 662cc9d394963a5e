.. ===========================================================================
.. interface.rst : ports, register port and register map
.. ===========================================================================

==========================================
Kandy-DDC interface
==========================================

1 Top ports
===========

The top's ports are given in the following table. Every input is driven
by BUFx4_ASAP7_75t_R and every output loads 10 fF.

=====  ===========================  ====  =====  ========  ===========================================
Edge   Port                         Dir   Width  Clock     Budget
=====  ===========================  ====  =====  ========  ===========================================
West   clk_fs                       in    1      master    1.125 GHz
West   rst_fs_n                     in    1      async     synchronized on entry
West   adc_data0, adc_data1         in    8      clk_fs    100 ps min, 578 ps max, after clk_fs at pin
West   adc_ovr                      in    1      clk_fs    as adc_data
West   att_word                     out   6      clk_att   578 ps max, 0 min, against clk_att at pin
West   clk_att                      out   1      clk_fs    forwarded clk_fs
East   lane_clk                     out   1      clk_q     forwarded top clk_q
East   lane0_iq .. lane3_iq         out   4      lane_clk  1.6 ns max, 0 min, against lane_clk at pin
East   lane0_valid .. lane3_valid   out   1      lane_clk  as lane_iq
North  clk_cfg                      in    1      async     100 MHz
North  rst_cfg_n                    in    1      async     synchronized on entry
North  cfg_req, cfg_we              in    1      clk_cfg   4.0 ns in
North  cfg_addr                     in    12     clk_cfg   4.0 ns in
North  cfg_wdata                    in    32     clk_cfg   4.0 ns in
North  cfg_ack, cfg_err             out   1      clk_cfg   4.0 ns out
North  cfg_rdata                    out   32     clk_cfg   4.0 ns out
North  test_mode, scan_en           in    1      static    4.0 ns in shift
North  scan_in                      in    10     clk_fs    4.0 ns in shift
North  scan_out                     out   10     clk_fs    4.0 ns out shift, low in func
=====  ===========================  ====  =====  ========  ===========================================

lane_k_iq is {I sign, I magnitude bit, Q sign, Q magnitude bit}, bit 3
first. lane_k_valid is high for one lane_clk cycle per output, and the
lanes have no back-pressure.

2 Band ports
============

All band ports lie on the band's south edge. They are given in the
following table. Inputs are driven by BUFx4 cells and outputs load 5 fF in
the band's own constraints.

===========  ====  =====  ===================================================
Port         Dir   Width  Clock and use
===========  ====  =====  ===================================================
clk_fs       in    1      sample clock
rst_n        in    1      clk_fs, synchronous reset, low active
sync         in    1      clk_fs, divider sync (loads 15 while high)
strobe       in    1      clk_fs, NCO strobe, high for one cycle
run          in    1      clk_fs, band runs while high
smp_data0    in    8      clk_fs, earlier sample
smp_data1    in    8      clk_fs, later sample
smp_ovr      in    1      clk_fs, overrange flag of the pair
bus_we       in    1      clk_fs, register write, one cycle
bus_re       in    1      clk_fs, register read, one cycle
bus_addr     in    6      clk_fs, register offset
bus_wdata    in    32     clk_fs, write data
bus_rdata    out   32     clk_fs, read data of the last read
coef_data    in    128    clk_q, SRAM row, captured in the band's phase q
out_iq       out   4      clk_q, output nibble
out_valid    out   1      clk_q, high in phase 3 for one output
test_mode    in    1      static
scan_en      in    1      static in func, shift enable in shift
scan_in      in    2      clk_fs in shift
scan_out     out   2      clk_fs in shift, not gated inside the band
===========  ====  =====  ===================================================

Every band input is taken by a port register at the clk_fs edge, except
coef_data. For a read, bus_rdata holds the register's value from the
second clk_fs edge after the edge at which the port register takes
bus_re = 1, and keeps it until the next read. A write takes effect at
the edge after the port register takes bus_we = 1. bus_we and bus_re are
never high together.

3 Register port
===============

3.1 Protocol
------------

An access begins when cfg_req is high at a clk_cfg edge. cfg_we, cfg_addr
and cfg_wdata must be stable while cfg_req is high. The port answers with
cfg_ack high for exactly one clk_cfg cycle, with cfg_err and, for a read,
cfg_rdata valid in that cycle. The master lowers cfg_req in the cycle
after it samples cfg_ack. The port takes no new access until it has seen
cfg_req low for one cycle after an acknowledge. Addresses are word
addresses. A read of an address with no register, and any access that is
refused, returns cfg_rdata = 0.

3.2 Errors
----------

cfg_err = 1 is answered in the cases of the following table. In every
case but the last two the access has no effect.

==================================================  ==========================================
Case                                                Effect
==================================================  ==========================================
Address with no register                            none
Write to a read-only register                       none
Sample side in reset at the start of the access     none
COEF_CMD to a band whose RUN bit is set             none
Access outstanding when rst_fs_n falls              may have been performed (section 5)
COEF_CMD outstanding when rst_fs_n falls            the row is the old one or the new one
==================================================  ==========================================

An access outstanding when rst_fs_n falls ends with cfg_err = 1, or,
when its acknowledge reaches the port first, completes normally, and a
read then returns the value from before the reset. Every other access is
answered with cfg_err = 0.

3.3 Write timing
----------------

The port takes a request at a clk_cfg edge, and for a write to a top or
band register cfg_ack rises exactly three clk_cfg cycles later. Accesses
to COEF_DATA0 to COEF_DATA3, reads of COEF_CMD and the refusals decided
when an access begins raise cfg_ack at the clk_cfg edge that takes the
request.

A write to a band register takes effect at the band at the clk_fs edge
W, which lies 5 to 6 clk_fs periods after the clk_cfg edge that takes
the request, at any clk_cfg frequency. At 100 MHz this is 27.75 to 28.75
clk_fs periods (24.7 ns to 25.6 ns) before the clk_cfg edge that raises
cfg_ack. A write to RUN reaches the band's run control at the same edge,
and logic in the band that samples at edge W still sees the old value.
W is one of two neighbouring clk_fs edges, because the request can be
taken into clk_fs at either edge around the instant it arrives.

For an access to a top register, W is the edge at which a band register
would take the same access. A write to a top register takes effect at
edge W - 2, and a read of a top register returns the register's value
after edge W - 3.

The effect at the lanes is counted in frames of the top divider
(specification, sections 3.2 and 5.9). A is the frame that contains the
clk_cfg edge at which cfg_ack rises, and c_a is the top count at that
edge. The lane output in frame F is the one whose lane_valid is high in
the lane_clk cycle of phase 0 of frame F. The output of frame s is z[s]
of the specification, which the lanes carry in frame s + 3. The frame of
each figure is given in the following table. It holds for every c_a
except those named in the last column.

=========================================  ===========  =========================================
Figure                                     Frame        Other counts
=========================================  ===========  =========================================
First lane output with the new QINV        A            A - 1 for c_a <= 3, either for c_a = 4
Last lane output with the old blank only   A            A + 1 for c_a = 15, either for c_a = 14
First lane output with the new blank only  section 3.4
First output after a RUN start             A            A + 1 for c_a >= 14, either for c_a = 13
Last output before a RUN stop              A - 3        A - 2 for c_a >= 13, either for c_a = 12
First output with the new SET              A - 1        A - 2 for c_a <= 2, either for c_a = 3
First lane output with the new LANE_SEL    A            A - 1 for c_a <= 10, either for c_a = 11
First window with new QWIN to QTHR_INIT    A - 3        A - 2 for c_a >= 13, either for c_a = 12
=========================================  ===========  =========================================

QINV acts on whole outputs. The band copies it at every step of its
counter to 4p + 1, and the lane output in frame F carries the copy taken
at the step to 9 of frame F - 1. The lane output in frame A - 2 and every
earlier one carry the old value.

Blank acts on pairs. The pair captured at edge W - 3 is the first that is
blanked under the new value, and every later pair is blanked under it.
The output of frame s is formed from its own pairs and those of its
history (section 3.4), so the lane outputs between the last with the old
blank only and the first with the new blank only can hold pairs blanked
under both values. The new blank therefore reaches the lanes up to six
frames later than a QINV written at the same time at TAPS = 32, and up to
four at TAPS = 16.

RUN acts at frame boundaries. A band gives the output of frame s when its
run control is 1 at the step to 2 of frame s - 1 and still 1 at the step
to 1 of frame s + 1.

SET and LANE_SEL act on whole outputs. The top copies both for its clk_q
logic at every step of its counter to 4p + 2. The output of frame s uses
the set of the copy taken at the step to 6 of frame s, and the lane
output in frame F comes from the band that the copy taken at the step to
14 of frame F - 1 selects.

QWIN, QTARGET, QSTEP and QTHR_INIT act on whole windows. The band takes
all four for a window at the step to 1 of frame s + 2, where s is the
frame of the window's first output, and keeps them for the whole window.
The frame in the table is the first s from which a window begins with
the new values. QTHR_INIT is used only by a window that begins at a
start.

Where a row names "either", the frame depends on the clk_fs edge at which
the request was taken, and a testbench must accept both frames at that
count. The frame and count are taken at the clk_cfg edge that raises
cfg_ack. A master that samples cfg_ack later in its cycle can see the
next frame.

3.4 Windows that count input history
------------------------------------

The output of frame s is formed from the pairs 16s - h to 16s + 15, where
h = 2 TAPS - 4 is the band's history in pairs: 60 on the 32-tap part and
28 on the 16-tap part, ddc16. The delay line of the polyphase filter
holds TAPS - 6 outputs of halfband 2. After a change in the framing of
the pairs, such as a DIVTEST skip or a resync, the outputs of the next
n = (h + 4) / 16 frames therefore still take outputs of halfband 2 from
before it, 4 frames at TAPS = 32 and 2 at TAPS = 16. Each figure that
counts this history is given for both parts in the following table,
with A and c_a as in section 3.3 and K, p and X as in section 7.

==========================================  ===========================  ===========================
Figure                                      TAPS = 32                    TAPS = 16
==========================================  ===========================  ===========================
Pairs of the output of frame s              16s - 60 to 16s + 15         16s - 28 to 16s + 15
First lane output with the new blank only   A + 6, A + 5 for c_a <= 2,   A + 4, A + 3 for c_a <= 2,
                                            either for c_a = 3           either for c_a = 3
Outputs not defined after a DIVTEST skip    K - 1 to K + 3, K to K + 3   K - 1 to K + 1, K to K + 1
                                            at p = 3                     at p = 3
First output one pair earlier after a skip  K + 4                        K + 2
Lane frames not defined after a resync      X + 2 to X + 6               X + 2 to X + 4
First lane frame as the model after it      X + 7, output of frame       X + 5, output of frame
                                            X + 4                        X + 2
==========================================  ===========================  ===========================

The figures that the newest pairs of an output set, such as the last
lane output with the old blank only and the last output as the model
before a skip, are the same on both parts.

4 Register map
==============

The address ranges are given in the following table.

=================  ===========  ================================================
Range              Clock side   Contents
=================  ===========  ================================================
0x000 to 0x01F     clk_fs       top registers
0x020 to 0x024     clk_cfg      coefficient staging and row command
0x100 to 0x13F     clk_fs       band L1, offset = address - 0x100
0x140 to 0x17F     clk_fs       band L2
0x180 to 0x1BF     clk_fs       band L5
0x1C0 to 0x1FF     clk_fs       band E6
=================  ===========  ================================================

4.1 Top registers
-----------------

The top registers are given in the following table. Reset values apply
after rst_fs_n. Bits not named read as 0 and are ignored on write.

=======  ==========  ====  ===========  =====================================================
Addr     Name        Acc   Reset        Bits
=======  ==========  ====  ===========  =====================================================
0x000    ID          RO    0x4B444443   constant
0x001    RUN         RW    0x0          [3:0] run L1, L2, L5, E6
0x002    SET         RW    0x0          [5:0] L1, [13:8] L2, [21:16] L5, [29:24] E6
0x003    LANE_SEL    RW    0xE4         [2k+1:2k] band that drives lane k
0x004    CMD         WO    \-           [0] resync, [1] strobe; write 1 to issue
0x005    CMD_STAT    RO    0x0          [0] resync pending, [1] strobe pending
0x008    AGC_CTRL    RW    0x2000       [0] enable, [13:8] manual word
0x009    AGC_WINDOW  RW    0x400        [15:0] window length in pairs, 0 taken as 1
0x00A    AGC_TARGET  RW    0x100        [16:0] target occupancy of the upper bins
0x00B    AGC_UPPER   RW    0x6          [2:0] lowest upper bin
0x00C    AGC_FAST    RW    0x2004       [3:0] fast-attack step, [15:8] hold-off in cycles
0x00D    AGC_WORD    RO    0x20         [5:0] attenuator word at the output register
0x010    AGC_HIST0   RO    0x0          [16:0] bin 0 count of the last whole window
...      ...         ...   ...          ...
0x017    AGC_HIST7   RO    0x0          [16:0] bin 7 count
=======  ==========  ====  ===========  =====================================================

A resync or strobe written to CMD is pending until ``top_clocks`` issues
it. Both bits may be written at once. The resync is then issued first,
and the strobe takes effect at the first pair of frame X + 1, X being the
frame in which the counters wrap after the resync (section 7). A write to
CMD while the same command is still pending has no further effect. A read
of CMD returns 0.

4.2 Coefficient registers
-------------------------

The coefficient registers lie on the clk_cfg side and are given in the
following table. The staging registers have no reset.

=======  ==========  ====  ===========  =====================================================
Addr     Name        Acc   Reset        Bits
=======  ==========  ====  ===========  =====================================================
0x020    COEF_DATA0  RW    none         row bits [31:0]
0x021    COEF_DATA1  RW    none         row bits [63:32]
0x022    COEF_DATA2  RW    none         row bits [95:64]
0x023    COEF_DATA3  RW    none         row bits [127:96]
0x024    COEF_CMD    RW    0x0          [7:0] row, [9:8] band, [16] 1 write, 0 read
=======  ==========  ====  ===========  =====================================================

A write to COEF_CMD performs the row operation and is acknowledged when
it is complete. A write command stores COEF_DATA3 to COEF_DATA0 in the
row. A read command loads the row into COEF_DATA3 to COEF_DATA0. A read
of COEF_CMD returns the last command answered with cfg_err = 0, so a
refused command leaves it unchanged. COEF_CMD reads 0 after
rst_cfg_n and keeps its value through rst_fs_n, and its bits not named
read as 0.

4.3 Band registers
------------------

Each band has the registers in the following table, at its base address
plus the offset. Offsets 0x0B to 0x3F have no register.

======  ===========  ====  =========  =======================================================
Offset  Name         Acc   Reset      Bits
======  ===========  ====  =========  =======================================================
0x00    CTRL         RW    0x0        [0] blank: zero a pair whose overrange flag is set,
                                      [1] QINV: invert the Q sign of valid outputs
0x01    FREQ         RW    0x0        [31:0] pending frequency word
0x02    PHASE        RW    0x0        [31:0] pending phase; a write arms the load
0x03    NCO_STAT     RO    0x0        [0] armed
0x04    QWIN         RW    0x100      [11:0] requantizer window in outputs, 0 taken as 1
0x05    QTARGET      RW    0x100      [12:0] target count of magnitude bits in a window
0x06    QSTEP        RW    0x10       [7:0] threshold step
0x07    QTHR_INIT    RW    0x400      [17:0] threshold at reset and at each start
0x08    QTHR         RO    0x400      [17:0] threshold in use
0x09    STATUS       RW1C  0x0        [0] slip: realigned by a resync; write 1 to clear,
                                      [1] QRAIL: a threshold step was clamped; write 1
                                      to clear
0x0A    DIVTEST      WO    \-         [0] write 1: the divider skips one count
======  ===========  ====  =========  =======================================================

DIVTEST is the only register at 0x0A, and a read of it returns 0. Reads
of FREQ and PHASE return the pending values. Bits of CTRL above bit 1
read as 0 and are ignored on write.

STATUS bits above bit 1 read as 0. A write of 1 to bit 0 clears only
slip, and a write of 1 to bit 1 clears only QRAIL.

QRAIL was added in release 2.1. It is set at the end of a window whose
threshold step is clamped at a bound of T's range (specification, section
5.8):

* the count is above QTARGET and T + QSTEP > 2^18 - 1, or
* the count is below QTARGET and T - QSTEP < 0.

A step that lands exactly on 0 or on 2^18 - 1 does not set it, nor does
any window while QSTEP is 0. The bit stays set until software writes 1 to
bit 1 or rst_fs_n resets the band's registers. A clamp reported in the
cycle of a clearing write keeps it set. QINV has no effect on it. The
window that ends with the last output before a stop still steps T and
can set QRAIL. After that step a stopped band takes none and never sets
it, and neither does a band whose threshold loop is held in reset by a
resync.

With z[s] the last output of a window (section 3.3 counts frames, and
the band's counter is taken as aligned with the top's), the band steps T at the step of its counter to 4 of frame s + 2, and QRAIL is
set at the next clk_fs edge, the step to 5 of frame s + 2. The lanes
carry z[s] in frame s + 3. A read of STATUS samples the band's register
at the clk_fs edge R that would be edge W for a write of the same access,
27.75 to 28.75 clk_fs periods before the clk_cfg edge that raises
cfg_ack, and returns the value that the register held after edge R - 1.
With A and c_a the frame and count of that clk_cfg edge, the read
returns QRAIL = 1 for A = s + 4 and c_a >= 2, and for every later frame.
A read with A = s + 4 and c_a = 0, or in an earlier frame, returns the
value from before the clamp, and a read with c_a = 1 either. A clearing
write whose edge W comes after the step to 5 of frame s + 2 clears the
bit. One whose edge W is that step, or an earlier one, leaves it set.

QINV was added in release 1.1. While it is 1 the band delivers
{I sign, I bit, not Q sign, Q bit}. Only valid outputs are inverted, so a
stopped band still gives out_iq = 0 and out_valid = 0. The threshold loop
and QTHR are the same with QINV at 0 and at 1 (specification, section
5.8). Under release 1.0 the bits of CTRL above bit 0 were ignored on
write, so software that wrote 1 to bit 1 then now turns the inversion on.
Such software must write 0 to bit 1 to keep the outputs of release 1.0.

5 Resets at the interface
=========================

The effect of each reset alone is given in the following table.

================  ========================================================  ==========================================
Reset             Sample side                                               Register port
================  ========================================================  ==========================================
rst_fs_n          every clk_fs, clk_h, clk_q register reset, bands          "sample side in reset" set, new accesses
                  stopped, lanes and att_word at reset values, SRAMs kept   end with cfg_err = 1
rst_cfg_n         runs on, configuration kept                               port idle, drain of 32 cycles, then ready
================  ========================================================  ==========================================

During rst_fs_n and until "sample side in reset" releases, att_word is
the manual reset word 32, and lane_k_valid and lane_k_iq are 0 from the
first lane_clk rising edge more than five clk_fs cycles after the fall.
lane_clk keeps running, and no lane_clk period is shorter than 3,556 ps.
An access outstanding when rst_fs_n falls ends with cfg_err = 1, or,
when its acknowledge reaches the port first, completes normally, and a
read then returns the value from before the reset. An access that begins
in the first clk_cfg cycle after rst_fs_n rises is answered with
cfg_err = 1, because the sample side is still in reset. An access that
begins in the first clk_cfg cycle after rst_cfg_n rises is held until
the drain ends and is then performed normally. cfg_ack is low from the
second clk_cfg edge at which rst_cfg_n is sampled low until the drain
ends, so with rst_cfg_n low for at least its minimum (Kandy-DDC
integration notes, section 5.1) an access cut by the reset is never
answered after the release.

A lane can therefore still carry one output after rst_fs_n falls, the
lane output in frame F when the fall comes after the step to 11 of frame
F - 1. That output carries the QINV in force before the fall. rst_fs_n
clears CTRL six clk_fs edges after the first edge that samples the fall,
while the band took its copy of QINV for that output at the step to 9 of
frame F - 1, at least ten edges earlier. No lane output leaves with QINV
already cleared. These figures hold when the pin's synchronizer resolves
at its first edge, and an edge more moves the window one count earlier.

6 Requests that meet
====================

The outcomes where requests meet on one address or resource are given in
the following table.

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
PHASE write and strobe in the same frame           order free: loaded at this strobe or kept armed for the next
Two PHASE writes before a strobe                   the last one is loaded
SET write while the band runs                      takes effect at a frame boundary, whole outputs only
RUN set while a row command is outstanding         cannot happen: the port serves one access at a time
Row command and sequencer on one SRAM              refused while RUN is set; a stopped band's SRAM is idle
STATUS.slip cleared as a new slip is reported      the slip bit stays set
STATUS.QRAIL cleared as a new clamp is reported    the QRAIL bit stays set
Fast attack and window step in one cycle           fast attack taken, window step dropped
Resync and strobe written together                 resync first, strobe in a later frame
Reset during a row write                           row is old or new, never another row or a mix
=================================================  =========================================================

7 Divider skip test
===================

A write of 1 to DIVTEST makes the band's counter skip one count, and a
following resync realigns it (specification, section 3.2). Neither resets
the halfbands or the polyphase delay line. K is the frame in which the
counter skips, and X the frame in which the counters wrap after the
resync. Frames of
outputs and lanes are counted as in section 3.3.

The counter skips at its first step from 4p + 1 after edge W, to 4p + 3
instead of 4p + 2, and then runs one count ahead of the top counter. From
then on the band's lane carries one output a frame in the lane_clk cycle
of phase 3, the output of frame s in frame s + 2. For a skip at p = 0, 1
or 2, frame K carries two outputs, those of frames K - 3 in phase 0 and
K - 2 in phase 3. For a skip at p = 3 the output of frame K - 2 is lost,
and frame K + 1 carries the first output in phase 3. The outputs up to
the resync are given in the following table.

=========================================  ==========================================
Outputs of                                 Value
=========================================  ==========================================
Frames up to K - 2 (K - 1 at p = 3)        as the model
Frames K - 1 (K at p = 3) to K + n - 1     not defined
Frames K + n up to the resync              as the model with frames one pair earlier
=========================================  ==========================================

Here n is the history in whole frames of section 3.4, 4 at TAPS = 32 and
2 at TAPS = 16.

With frames one pair earlier, frame s holds the pairs 16s - 1 to
16s + 14. Halfband 2 pairs y1[2r - 1] with y1[2r], so y2[r] is formed
from y1[2r - j] in place of y1[2r + 1 - j], while the NCO, the mixer and
halfband 1 are unchanged. A strobe while the band runs one count ahead
loads PHASE at the first pair of the top's frame or at the pair before
it. Which of the two is not defined. The skip does not reset the
requantizer, and the outputs that are not defined enter its window
counts. The sign bits therefore follow this model from frame K + n on,
and the magnitude bits only with the threshold that QTHR reads.

The resync loads the counters at the step from 14 to 15 of frame X - 1,
at which the band's counter holds 15 for a second edge. The band reports
the slip and holds its divided-clock logic in reset for two clk_q cycles
of frame X. The lanes then show the outputs in the following table.

=====================  =====  ==============================================================
Lane frame             Phase  Lane output
=====================  =====  ==============================================================
X - 1                  3      the last output with frames one pair earlier
X                      0      the same nibble again
X + 1                  \-     none
X + 2                  0      output of frame X - 1, not defined, first of a new window
X + 3 to X + n + 2     0      outputs of frames X to X + n - 1, not defined
X + n + 3 and later    0      outputs of frame X + n on, z as the model
=====================  =====  ==============================================================

The output in lane frame X + 2 begins a new requantizer window with
T = QTHR_INIT and the QWIN, QTARGET and QSTEP then in force, as the first
output after a start does (specification, section 5.8). Each window that
holds one of the lane outputs of frames X + 2 to X + n + 2 ends on a count
that is not defined and moves T by at most QSTEP. From the first window
that begins in lane frame X + n + 3 or later, the outputs follow the model
from the T that the window starts with, which QTHR reads throughout that
window. A stop and a start whose first output is that of frame X + n or
later give the model's state exactly. With A and c_a of the CMD write
that issues the resync (section 3.3), X is A - 1 for c_a <= 8, A for
c_a >= 10, and either for c_a = 9.


8 The 16-tap part ddc16
=======================

The 16-tap part has the ports, clocks, register map and behaviour of the
32-tap part given above, with the differences in the following table.
Software tells the parts apart by the ID register alone.

==========  ===========  ==============================================  ===============================================
Address     Name         32-tap part (ddc_top)                            16-tap part (ddc16_top)
==========  ===========  ==============================================  ===============================================
0x000       ID           reads 0x4B444443                                 reads 0x4B443136
0x020       COEF_DATA0   row bits [31:0]                                  row bits [31:0]
0x021       COEF_DATA1   row bits [63:32]                                 row bits [63:32]
0x022       COEF_DATA2   row bits [95:64]                                 written and read back, not stored; reads 0
                                                                          after a completed row read
0x023       COEF_DATA3   row bits [127:96]                                as COEF_DATA2
0x024       COEF_CMD     a write stores COEF_DATA3 to COEF_DATA0, a      a write stores COEF_DATA1 and COEF_DATA0, a
                         read loads them                                  read loads them and clears COEF_DATA3 and
                                                                          COEF_DATA2
==========  ===========  ==============================================  ===============================================

A row of the 16-tap part holds four taps for I and the same four for Q in
its 64 bits, lane m in bits [16m+15:16m] for m = 0 to 3, and each band
reads set s from rows 4s to 4s + 3 as in the 32-tap part. The band port
coef_data is 64 bits wide. An output's history is 28 pairs in place of
60, so every window that counts it ends two lane frames sooner, as
section 3.4 gives for both parts.
