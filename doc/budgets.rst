Interface timing budgets
========================

This chapter gives the timing budget of the ingress links, the egress links,
the forwarded-clock frequency offset and the host port. The SRAM budget is in
the flow context controller chapter, section SRAM timing budget.

Every figure has a source. A routed figure comes from the place and route run
named in the table. An assumed figure is a datasheet, partner or host value, or
a requirement that the board must meet, and no run or measurement confirms it.
A derived figure is computed from the other two in this chapter.

Producing the figures
---------------------

``make budgets`` reads the routed full design of the committed seed
(``build/pnr/seed2``). It routes the seeds first as ``make pnr-seeds`` does
when their inputs have changed (give ``OTHER_SEEDS=`` to route the committed
seed alone), and fails when the SDF file or routed netlist is missing. ``scripts/lvds_budget.py``
reads the routed delay of every net of each interface from the SDF file,
checks the cells and clock routing in the routed netlist, and prints every
table of this chapter. It fails when an expected cell, net or arc is missing,
when a line of the SDF file does not parse, or when a margin is negative. The
same target then runs ``scripts/sram_budget.py`` on the same routed design for
the SRAM read capture and for every SRAM output path (write setup, write hold
and the bus handover), whose arithmetic is in the context controller chapter.
``make budgets-pinout`` runs both scripts on the pinout check design instead,
which it synthesizes and routes exactly as ``make pinout`` does and writes to
``build/budgets``, so that the I/O timing can be checked in a few minutes. ``make
budgets-selftest`` shows that the LVDS script fails on a netlist without one
capture cell, an SDF file without one clock net, and an SDF line that does not
parse, and that the SRAM script fails on a netlist without one SRAM I/O cell,
on the same SDF line and on an SDF file in which one ``dq`` enable reaches its
pad 5.4 ns after its launch. ``make flow-test`` shows the SRAM script failing
on a small routed fixture too, without a place and route run.

The run for every table is the pinout check design, routed by nextpnr-0.11.1
with its default seed. The pinout check has the real pins, I/O standards,
DELAYF, IDDRX1F, ODDRX1F, ODDRX2F and clocking of the design, with the SRAM
pins in the I/O cell arrangement of the PHY, but not its logic, so the host
port figures must be taken again from the routed full design.

Note that nextpnr's ECP5 model has no delay for the primary and edge clock
networks (0 ns from the clock buffer to every sink), a fixed 0.05 ns and
0.10 ns inside the I/O logic, and no delay for DELAYF at tap 0. The routed
figures therefore show the fabric and dedicated entry paths and nothing of the
clock networks, which the assumed figures cover.

Assumed figures
---------------

==================================================================== ========== =============================
Figure                                                               Value      Source
==================================================================== ========== =============================
partner data jitter against its forwarded clock, peak to peak        0.15 ns    assumed partner figure
partner forwarded clock duty-cycle distortion                        0.10 ns    assumed partner figure
partner skew between the two data pairs                              0.20 ns    assumed partner figure
board skew between the pairs of one ingress link                     0.10 ns    board requirement
IDDRX1F setup plus hold                                              0.30 ns    assumed datasheet figure
duty-cycle distortion of the PCLK input and primary clock            0.10 ns    assumed datasheet figure
extra duty-cycle distortion of the GR_PCLK fabric entry              0.10 ns    assumed datasheet figure
primary clock skew between the two capture registers of a link       0.05 ns    assumed datasheet figure
primary clock path change over voltage and temperature, each way     0.10 ns    assumed datasheet figure
DELAYF tap                                                           25 ps      assumed datasheet figure
DELAYF delay change over voltage and temperature                     5%         assumed datasheet figure
ODDRX2F clock to data skew at the pins, each way                     0.20 ns    assumed datasheet figure
transmit data jitter against the forwarded clock, peak to peak       0.10 ns    assumed datasheet figure
egress forwarded clock duty-cycle distortion at the pins             0.10 ns    assumed datasheet figure
board skew between clock and data pairs of an egress link, each way  0.10 ns    board requirement
partner clock frequency offset                                       ±100 ppm   assumed partner figure
reference clock frequency offset                                     ±100 ppm   assumed board figure
shortest ``qspi_sclk`` high or low time                              45%        assumed host figure
host clock to ``qspi_io`` output                                     0 to 8 ns  assumed host figure
host input setup and hold at its ``qspi_sclk`` rising edge           4 ns, 1 ns assumed host figure
LVCMOS33 input buffer skew between two pins                          0.20 ns    assumed datasheet figure
LVCMOS33 output buffer delay with the board load                     1 to 3 ns  assumed datasheet figure
board delay of one host signal                                       0 to 1 ns  board requirement
board skew between ``qspi_sclk`` and a ``qspi_io`` pin               0.50 ns    board requirement
==================================================================== ========== =============================

The DELAYF range of 128 taps (3.2 ns) follows from the tap. The setup and hold
of the core flip-flops that sample the host port (0 and 0.23 ns) are nextpnr's
cell figures, which the host port budget uses as they are.

Ingress links
-------------

Each data pair of a link passes through its DELAYF into an IDDRX1F, which
captures it on both edges of the forwarded 250 MHz clock. The unit interval is
2 ns. The link trains each DELAYF from live frames, as the links chapter
describes, so any static offset between clock and data is removed by training.
What the budget must cover is the part of the bit that is lost to jitter,
duty-cycle distortion and the capture window, the accuracy of the trained tap,
and the drift after training.

Routed delays
~~~~~~~~~~~~~

The clock path runs from the clock pad to the clock pin of both IDDRX1F, and
the data path from a data pad through the DELAYF to the IDDRX1F input. The
routing of links 2, 3, 6 and 7 enters the clock network through a PCLKCIB
fabric entry, as the script checks, and the routing of the other four does not.

==== ======== ==================== ==================== ================
Link Clock    Pad to IDDRX1F clock  Pad to IDDRX1F data  Clock after data
     pin      (ns)                  (ns)                 (ns)
==== ======== ==================== ==================== ================
0    PCLK     0.250                0.150                0.100
1    PCLK     0.250                0.150                0.100
2    GR_PCLK  0.646 to 0.815       0.150                0.496 to 0.665
3    GR_PCLK  0.833 to 1.026       0.150                0.683 to 0.876
4    PCLK     0.250                0.150                0.100
5    PCLK     0.250                0.150                0.100
6    GR_PCLK  0.562 to 0.701       0.150                0.412 to 0.551
7    GR_PCLK  0.562 to 0.701       0.150                0.412 to 0.551
==== ======== ==================== ==================== ================

The two data paths of every link are equal in the model, so the routed skew
between the lanes of a link is 0.

Eye and training
~~~~~~~~~~~~~~~~

The eye is the part of the unit interval in which the IDDRX1F captures every
bit of both edges. It is 2.00 − 0.15 − 0.10 − 0.30 − 0.10 = 1.35 ns for a PCLK
link and a further 0.10 ns less, 1.25 ns, for a GR_PCLK link. The skew between
the two lanes of a link is 0.20 + 0.10 + 0.05 = 0.35 ns.

Because the DELAYF range (3.2 ns) exceeds one unit interval, training always
finds an eye of the bit that the hunt aligned to. It does not always find it in
the middle of the range. The hunt tries the coarse taps 64, 80, 96, 112, 0, 16,
32 and 48 in turn and stays at the first one at which both lanes capture the
same bit. Each lane is then centred on the part of that bit's eye that lies
inside taps 0 to 127. When the passing run of either lane touches tap 0 or tap
127, the eye may be cut by the range, so the link moves both lanes by 80 taps
(one bit time), hunts and trains again, and keeps whichever of the two results
has the longer shorter run. The script steps through the same hunt and
training as the RTL for every static offset in steps of one tap, with the lane
skew in either direction, and keeps the smallest distance from a trained tap to
an eye edge. That is the trained margin below, against 0.675 ns for a PCLK eye
that is never cut. The tap accuracy (start plus half the passing run) is part
of this figure. With 0.35 ns of lane skew some offsets cut the eyes of both
candidate bits, and that costs the last 0.1 ns.

The hunt fails for some offsets when the lane skew exceeds the skew limit
below, because no coarse tap then lies inside the eyes of both lanes.

Drift
~~~~~

The link keeps its trained taps while it is up and does not track. A drift
after training therefore uses the trained margin directly. The drift is the
change of the primary clock path (0.10 ns) plus 5% of the largest DELAYF delay
(0.16 ns), taken as moving in opposite directions. A GR_PCLK link adds half the
spread between nextpnr's minimum and maximum delay of its fabric entry, which
the data path does not share. When the drift exceeds the trained margin, bit
errors start, the link drops after 8 bad frames in 64 and retrains, and the
drop is counted. The retrained taps are centred for the new conditions, so the
link then runs until the next drift of the same size.

Margin
~~~~~~

===== ======== ===== ========== ========== ========== ======= ==========
Link  Clock    Eye   Lane skew  Skew       Trained    Drift   Remaining
      pin      (ns)  (ns)       limit (ns) margin     (ns)    (ns)
                                           (ns)
===== ======== ===== ========== ========== ========== ======= ==========
0     PCLK     1.35  0.35       0.98       0.55       0.26    0.29
1     PCLK     1.35  0.35       0.98       0.55       0.26    0.29
2     GR_PCLK  1.25  0.35       0.88       0.52       0.34    0.18
3     GR_PCLK  1.25  0.35       0.88       0.52       0.36    0.17
4     PCLK     1.35  0.35       0.98       0.55       0.26    0.29
5     PCLK     1.35  0.35       0.98       0.55       0.26    0.29
6     GR_PCLK  1.25  0.35       0.88       0.52       0.33    0.20
7     GR_PCLK  1.25  0.35       0.88       0.52       0.33    0.20
===== ======== ===== ========== ========== ========== ======= ==========

Every link keeps a positive margin after the full drift, 0.17 ns at the least
on link 3, whose GR_PCLK fabric entry is the longest. Each 0.1 ns less lane
skew gives about 0.025 ns more trained margin.

Board requirements
~~~~~~~~~~~~~~~~~~

The board must keep the skew between the two data pairs of a link within
0.10 ns (about 15 mm of trace). The hunt still locks up to a board skew of
0.725 ns on a PCLK link and 0.625 ns on a GR_PCLK link, but every extra 0.1 ns
costs about 0.025 ns of trained margin. The skew between the
clock pair and the data pairs is removed by training and needs no matching
beyond the link group that the pin and bank plan asks for.

Egress links
------------

The clock pair and both data pairs of an egress link come from ODDRX2F on the
same edge clock, and the forwarded clock is aligned with the data edges. The
routing takes all three of every link from one ECLKSYNCB of its side.

==== ======================== ============ ============
Link Edge clock to pad (ns)   Routed skew  Valid window
                              (ns)         (ns)
==== ======================== ============ ============
0    0.100                    0.000        1.20
1    0.100                    0.000        1.20
2    0.100                    0.000        1.20
3    0.100                    0.000        1.20
==== ======================== ============ ============

The routed skew is 0 because nextpnr gives every output the same edge clock and
pad delay, so the budget rests on the assumed pad figures. Data edges at the far
end lie within ±0.20 (output skew) ±0.05 (jitter) ±0.05 (duty cycle) ±0.10
(board) = ±0.40 ns of each clock edge, which leaves a valid window of 1.20 ns.
The far end must sample 1.00 ns after each clock edge (a quarter of the 4 ns
clock period) and fit its own setup, hold and sampling error within ±0.60 ns of
that point, or train its sampling point as the ingress links do.

Clock frequency offset
----------------------

Each ingress link writes 16-bit words into its crossing FIFO on the partner's
clock, and the core reads a word in every cycle in which one is waiting. The
frame and message rates scale with the same clock, so the use below also holds
for the elastic FIFOs and for flow steering.

======================================== ===========
Quantity                                 Value
======================================== ===========
words written per link, partner +100 ppm 62.5063 M/s
words read per link, core −100 ppm       93.7406 M/s
use of the read side                     66.68%
frames per link, partner +100 ppm        7.81328 M/s
======================================== ===========

The read side always keeps ahead of the write side, so the crossing FIFO never
fills, and its occupancy is set by the pointer synchronizer alone. The offset
adds 0.01% to the 67% use of the specification's budget.

Host port
---------

The host port samples ``qspi_sclk``, ``qspi_cs_n`` and ``qspi_io`` in the core
clock (10.67 ns). ``qspi_sclk`` and ``qspi_cs_n`` pass two synchronizing
flip-flops and ``qspi_io`` three, and a rising edge is seen when the second
``qspi_sclk`` stage is high and the third low. The data that the edge takes was
therefore sampled at the last core edge that saw ``qspi_sclk`` low, which is up
to one core cycle before the rising edge at the pin. A read changes
``qspi_io`` two core edges after the first edge that samples ``qspi_sclk``
high, which is 2 to 3 core cycles after the rising edge at the pin. The table
is at 15 MHz. Its times are taken at the FPGA pins from the ``qspi_sclk``
rising edge, counted backward for sampling and forward for outputs.

=============================================== =================
Quantity                                        Value (ns)
=============================================== =================
``qspi_io`` sampled before the rising edge      −0.55 to 11.51
write setup margin at the FPGA                  9.99
write hold margin at the FPGA                   28.95
read output change after the rising edge        23.96 to 41.76
read setup margin at the host                   18.90
read hold margin at the host                    22.96
``qspi_io`` released after ``qspi_cs_n`` rises  at most 38.43
highest ``qspi_sclk`` frequency, zero margin    20.9 MHz
=============================================== =================

The routed figures behind the table are the pad to flip-flop delays of
``qspi_sclk`` (0.77 to 0.89 ns) and ``qspi_io`` (0.77 to 1.18 ns), and the
flip-flop to pad delays of the ``qspi_io`` outputs (1.09 to 5.65 ns) and their
enables. The interface specification limits ``qspi_sclk`` to one sixth of the
core clock (15.6 MHz), which keeps 5.3 MHz of the 20.9 MHz. The host must keep
``qspi_cs_n`` high for at least 38.43 ns before it drives ``qspi_io`` again.

Known issues
------------

* Every figure marked assumed is unconfirmed by a chosen part, a board or a
  measurement, and nextpnr models no clock network delay.
* The host port figures come from the pinout check, whose sampling flip-flops
  and output registers are not placed where the full design places them.
