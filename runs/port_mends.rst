.. ===========================================================================
.. port_mends.rst : register port mends and the tops that carry them
.. ===========================================================================

=============================
Kandy-DDC register port mends
=============================

1 Faults
========

Three faults of the register port were found at the ports of ddc_top of
releases 2.0 and 2.1 and of ddc16_top, together with one own sign-off
check that could not fail. All change the top's RTL or a check of the
laid-out tops, so they went into one new run of each top.

Read data and the row command error were cleared by rst_fs_n while their
acknowledge crossed to clk_cfg. In ``reg_bridge`` the read data had a
reset on ``sample_reset`` with its gates open in reset, and in
``coef_access`` the refusal flag ``access_error`` was cleared by
``divided_reset``. The clk_cfg side takes the error from the reset
status through a synchronizer of its own, which was still low at the
edge that took the acknowledge, so a read ended with cfg_err = 0 and the
cleared word, and a refused row command ended with cfg_err = 0, was
recorded in COEF_CMD, and a refused row read loaded the staging words
with the row read before it. Both registers lost their reset (8a2b836):
the read data loads only at a read, the refusal flag only when a command
is taken, and both stay as they are while the acknowledge crosses.

An access cut by an rst_cfg_n of the minimum two cycles could be
answered at the first clk_cfg edge after the release. The port's reset
comes two edges after the pin falls, so the port ran on for those edges,
registered the cut access's acknowledge, and showed it to the master at
the next edge, where the master had already raised its next request.
cfg_ack is now the registered acknowledge held low while the port reset
is asserted (8a2b836), so the acknowledge registered in those two edges
never reaches the pin, and the drain then holds the next access.

The flat timing check printed its slacks and failed only on
unconstrained endpoints, so it passed whatever the slack (run T3 had a
flat hold slack of -91.3 ps at SS at the ADC capture registers and
passed). It now fails on any negative setup or hold slack that it
reports, by clock, crossing, band exception or ADC pin, and on ADC pins
that no path times, in each of the four runs (SS and FF, func and
shift). Two bad inputs, a setup miss at SS in func and a hold miss at FF
in shift, join the others, and ``make signoff`` runs them and the clock
report's bad inputs (9c190d2).

2 Testbench
===========

The testbench's cut_access run reads LANE_SEL and QTHR_INIT of band E6
32 times with a 3.7 ns rst_fs_n pulse falling 0.3 to 30.1 ns after the
clk_cfg edge that takes the read, and sends 12 row writes and reads to
the running band with the pulse 4.0 to 12.25 ns after the take, reading
the row or the staging words back. The reset_cfg run cuts a read, a
write, a row write and a read held through the reset with a two-cycle
rst_cfg_n at four times each and requires the next answer at least 32
cycles after the release with its own data (Kandy-DDC testbench,
section 2.14). On the port of b712c78 the following failed.

======================  ========  ==============================================
Case                    Failures  Falls after the take
======================  ========  ==============================================
Reads across rst_fs_n   19 of 32  8.9 to 26.2 ns, each cfg_err = 0 with 0
Row commands            5 of 12   writes at 7.75, 9.25, 12.25 ns, reads at 8.5,
                                  10.0 ns
Two-cycle rst_cfg_n     7 of 16   reads at 10.5, 16.5 ns, held reads at 10.5,
                                  12.5 ns, a write at 16.5 ns, row writes at
                                  20.5, 24.5 ns
======================  ========  ==============================================

A typical line was ``read of 0x1c7 with rst_fs_n falling 8.9 ns after
its take: cfg_err = 0 with 0x00000000, expected 0x00006a67``. On the
mended port all runs pass in the three configurations; 9 of the 32 reads
are refused and 23 return the value, and all 12 row commands are
refused. Each fault is kept as a bad input (``sim_read_data_reset``,
``sim_access_error_reset``, ``sim_ack_in_port_reset``), which ``make
check-bench-port-case`` must see refused with 19, 5 and 7 errors.

3 Layouts
=========

The new tops were run from synthesis on the unchanged bands. Their flow
has two other changes. A register clock gate whose registers span more
than 40 um at placement is cloned along the span before the tree
(specification, section 16.5): in T21 the gate of band E6's bus address
and low data words drove 22 clock pins spread over 141 um, which gave
71.1 ps of slew at TT against 60. The top's global route adjustment is
0.20 for both parts: the first 2.x run, T22a at 047132c, cloned 11
gates (the AGC histogram's, two bus launch gates and the divided lane
copy) and ran one track over at 0.25 on one gcell edge in the middle of
its strip, which the clones' clock nets cross.

===========  ==================================  =============================
Run          Configuration                       Carries the mends
===========  ==================================  =============================
T27          ddc_top on B23 (2.0)                yes
T28          T27 streamed with B24 (2.1)         yes
T30          ddc16_top on B25 (3.0)              yes
T22 to T26,  earlier builds of the mended tops   yes (replaced by T27, T28
T29                                              and T30)
T19, T20     2.0 and 2.1 as released             no (built at b712c78 and
                                                 earlier)
T21          ddc16 first build                   no
===========  ==================================  =============================

The first mended tops, T22 to T24, passed sign-off but missed the own
clock report at SS: across the levels clk_fs spread 117.7 ps on T22 and
T23 and 105.5 ps on T24, clk_q 114.2 and 103.8 ps, against 100 ps, and
the ddc16 top's clk_q spread 83.4 ps within the level against 80 ps.
With the mended RTL the tree builder had built the top's clk_q tree five
to six levels deep at 188 to 196 ps from the clock mux; the same flow on
the RTL of b712c78, run again to the tree stage on B23, built three to
four levels at 112 to 129 ps. The tree builder's -useful_skew 0,
-may_skew 0 and -no_tree_balance left the tree as it was, and
-no_timing, -no_insertion_delay and a clk_q tree built in a call of its
own left it three to seven levels deep, with the top clk_q registers 14
to 72 ps after the bands' at the tree stage (trials on T22's
placement). The
builder put a second-level buffer between the register groups at the
mux and those 180 um east of it, and balanced the free registers
against the gated ones with levels of its own. At the divider's
earliest allowed tap the top's clk_q registers came 58 ps after the
bands', and the balance stage moved the band pins to 222 ps at SS,
between what clk_fs and clk_q want, and met neither.

The flow now replaces the builder's clk_q tree with one of three levels
(Kandy-DDC specification, section 12): a root buffer beside the mux, a
relay for each group of sinks and leaf buffers over clusters of at most
24 sinks, with the SRAMs on a relay of their own fed by a second root
buffer beside the mux. Tapped on the best of the tree's nets, as before,
three SRAMs took the mux's own net, whose load then made every clk_q
register about 100 ps later (a trial on T22's placement). The divider's INVx1 of the regular Vt,
which took 18.6 ps and gave the mux a 48 ps edge on T26, is an INVx3
SLVT cell from T27 on, and the divider lead is 66 ps from T30 on: with
76 ps the routed T29 spread its top clk_fs level 79.4 ps against 80 ps.
At the tree stage at SS the top clk_q registers come as follows.

=======  ===========================================  ==============  ==============
Run      Tree                                         Top clk_q       Bands' clk_q
=======  ===========================================  ==============  ==============
T22      tree builder                                 575.4 ps        517.5 ps
T25      three levels                                 525.3 ps        517.5 ps
T27      three levels, divider inverter INVx3 SLVT    513.1 ps        517.5 ps
T26      three levels (ddc16)                         506.1 ps        492.2 ps
T29      three levels, inverter (ddc16)               494.9 ps        492.2 ps
T30      three levels, inverter, lead 66 ps (ddc16)   515.7 ps        492.2 ps
=======  ===========================================  ==============  ==============

The own clock report on the routed tops at SS, TT and FF, with no miss
on T25 to T30, gives the following skews.

==========================================  ==========  ==========  ==========  ==========  ==========
Figure                                      T22         T27         T28         T24         T30
==========================================  ==========  ==========  ==========  ==========  ==========
clk_fs across the levels, SS, TT, FF (ps)   117.7 SS    81.6,       81.6 SS     105.5 SS    70.8,
                                                        58.0, 53.1                          54.8, 50.4
clk_q across the levels, SS, TT, FF (ps)    114.2 SS    82.3,       82.2 SS     103.8 SS    71.3,
                                                        59.4, 57.0                          54.0, 46.7
Top clk_fs in the level, SS (ps)            59.2        59.0        59.0        n/r         59.4
Top clk_q in the level, SS (ps)             56.0        50.7        50.7        83.4        57.0
==========================================  ==========  ==========  ==========  ==========  ==========

The sign-off figures of the tops against those of the tops before the
mends are given in the following table, from the ``make -k -j3
signoff`` of clean checkouts at 75362cd (T27, T30) and 852808a (T22,
T24), the release 2.0 record (T19) and the clean ddc16 build at 38aad5f
(T21). Skew across the levels is the own clock report at SS.

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             T19         T22         T27         T21         T24         T30
=================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func, SS                    +21.9 ps    +26.8 ps    +29.0 ps    +20.9 ps    +25.8 ps    +26.1 ps
Hold, func and shift, FF           +12.2,      +12.9,      +11.5,      +8.0,       +11.5,      +14.2,
                                   +12.2 ps    +9.7 ps     +11.5 ps    +4.1 ps     +11.9 ps    +14.1 ps
Clock pin slew, TT (60 ps)         54.5 ps     36.6 ps     37.4 ps     71.1 ps     43.8 ps     44.0 ps
Static drop                        0.89%       0.84%       0.84%       1.21%       1.21%       1.21%
Top's own cells, SS                2.110 mW    2.185 mW    2.082 mW    1.935 mW    1.968 mW    1.944 mW
Skew across the levels, clk_fs     94.9 ps     117.7 ps    81.6 ps     82.8 ps     105.5 ps    70.8 ps
Skew across the levels, clk_q      91.8 ps     114.2 ps    82.3 ps     83.4 ps     103.8 ps    71.3 ps
Top clk_q skew in the level        62.3 ps     56.0 ps     50.7 ps     32.5 ps     83.4 ps     57.0 ps
Sign-off                           PASS (29)   PASS (29)   PASS (29)   FAIL        PASS (29)   PASS (29)
=================================  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off of T27 and T30 passes, and so does every own check of the same
make, the clock report at SS, TT and FF among them, with no miss. T28
ends SIGNOFF PASS ddc_top-qrail (30 passed) with T27's slack and the own
cells at 2.082 mW. The
three-level tree took 83 um2 of cells off the 2.x top (1,279.8 to
1,196.8 um2 by sign-off) and 28 um2 off the 16-tap top, and with them
0.103 mW and 0.024 mW of the tops' own cells at SS. Setup at SS rose by
2.2 ps on T27 and 0.3 ps on T30; hold at FF fell by 1.4 ps in func on
T27 and rose by 1.8 ps in shift, and rose on T30 in both modes.

4 Not checked
=============

Each fall time of the bench runs once, at one phase of the clocks. No
row command ended with cfg_err = 0 on the mended port, so that ending
was seen only on the faulty one. Some cuts of the faulty port are not
caught (reads at 12.5 and 14.5 ns, writes at 12.5, 20.5 and 24.5 ns),
though every kind of cut is caught at least once. After a two-cycle
rst_cfg_n the row written and the register written are not read back;
only the next answer is judged. An rst_cfg_n sampled low at only one
edge, which a pulse of exactly two cycles can give when both of its
edges meet the sampling edge, is not covered by the port's hold on
cfg_ack; the port reset comes from the synchronizer's second stage, so
the acknowledge registered at that one edge reaches the pin in the
first cycle after the release. Such a pulse is shorter than the minimum
low time of rst_cfg_n, 2 clk_cfg cycles and 1 ns (Kandy-DDC integration
notes, section 5.1), which makes two clk_cfg edges sample the pin low;
the design is as it was, and the bench runs no such pulse.
