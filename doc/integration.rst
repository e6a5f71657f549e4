Integration notes
=================

``shdsl_ec_chip`` is one flat die of 2,600 x 2,600 um with its own ring of 72
pads, 18 on each side, inside the kit's seal ring. Every pad carries a
70 x 70 um bond pad. The host streams, clocks, reset and test pins are digital
pads, and the line, reference, sample clock and supply pins of the two AFE hard
macros come straight out to analog pads on the south side.

These notes describe release 1.4, the views that ``make signoff`` writes from
commit ``ac86ad8``, signed off in run route_22 (a clean ``make signoff`` of
``6acfb57``, whose flow ``ac86ad8`` keeps: ``SIGNOFF PASS`` from the sign-off
command, with and without ``--release``, and every project check passing,
the pad edge check of ``ac86ad8`` included). Figures marked route_22 are from
that run. Section Changes from earlier releases lists what differs from
releases 1.0 to 1.3.

Pad ring
--------

The tables below are taken from the pad script of the floorplan
(``flow/pads.tcl``), with each pad's cell from the top level
(``rtl/shdsl_ec_chip.sv``). The west and east sides are numbered from bottom to
top, and the north and south sides from left to right, as seen from above the
die.

Every pad sits on the ring's four supplies (``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS``), which run through the pads by abutment and meet in the
``sg13g2_Corner`` cells. The domain column gives the supply that the pin's level
belongs to. A digital pad switches at ``IOVDD`` on its bond pad and at ``VDD`` on
the core side. An analog pad (``sg13g2_IOPadAnalog``) passes its pin straight to
the AFE, so its domain is that of the AFE pin. The AFE supply pads join their
nets through the pad cell's ``pad`` pin, and ``padres`` is left unused.

.. table:: West side, bottom to top

   ========  ========================  ===================  =====================  ======
   Position  Instance                  Pin or net           Cell                   Domain
   ========  ========================  ===================  =====================  ======
   1         ``u_pad_vdd_w0``          ``VDD``              ``sg13g2_IOPadVdd``    VDD
   2         ``u_pad_host_in_data_0``  ``host_in_data[0]``  ``sg13g2_IOPadIn``     IOVDD
   3         ``u_pad_host_in_data_1``  ``host_in_data[1]``  ``sg13g2_IOPadIn``     IOVDD
   4         ``u_pad_vss_w0``          ``VSS``              ``sg13g2_IOPadVss``    VSS
   5         ``u_pad_iovdd_w0``        ``IOVDD``            ``sg13g2_IOPadIOVdd``  IOVDD
   6         ``u_pad_host_in_data_2``  ``host_in_data[2]``  ``sg13g2_IOPadIn``     IOVDD
   7         ``u_pad_host_in_data_3``  ``host_in_data[3]``  ``sg13g2_IOPadIn``     IOVDD
   8         ``u_pad_vdd_w1``          ``VDD``              ``sg13g2_IOPadVdd``    VDD
   9         ``u_pad_iovss_w0``        ``IOVSS``            ``sg13g2_IOPadIOVss``  IOVSS
   10        ``u_pad_host_in_data_4``  ``host_in_data[4]``  ``sg13g2_IOPadIn``     IOVDD
   11        ``u_pad_host_in_data_5``  ``host_in_data[5]``  ``sg13g2_IOPadIn``     IOVDD
   12        ``u_pad_vss_w1``          ``VSS``              ``sg13g2_IOPadVss``    VSS
   13        ``u_pad_iovdd_w1``        ``IOVDD``            ``sg13g2_IOPadIOVdd``  IOVDD
   14        ``u_pad_host_in_data_6``  ``host_in_data[6]``  ``sg13g2_IOPadIn``     IOVDD
   15        ``u_pad_host_in_data_7``  ``host_in_data[7]``  ``sg13g2_IOPadIn``     IOVDD
   16        ``u_pad_vdd_w2``          ``VDD``              ``sg13g2_IOPadVdd``    VDD
   17        ``u_pad_host_in_valid``   ``host_in_valid``    ``sg13g2_IOPadIn``     IOVDD
   18        ``u_pad_host_in_sop``     ``host_in_sop``      ``sg13g2_IOPadIn``     IOVDD
   ========  ========================  ===================  =====================  ======

.. table:: North side, left to right

   ========  ====================  ===============  ======================  ======
   Position  Instance              Pin or net       Cell                    Domain
   ========  ====================  ===============  ======================  ======
   1         ``u_pad_scan_in_0``   ``scan_in[0]``   ``sg13g2_IOPadIn``      IOVDD
   2         ``u_pad_scan_in_1``   ``scan_in[1]``   ``sg13g2_IOPadIn``      IOVDD
   3         ``u_pad_scan_in_2``   ``scan_in[2]``   ``sg13g2_IOPadIn``      IOVDD
   4         ``u_pad_scan_in_3``   ``scan_in[3]``   ``sg13g2_IOPadIn``      IOVDD
   5         ``u_pad_iovdd_n0``    ``IOVDD``        ``sg13g2_IOPadIOVdd``   IOVDD
   6         ``u_pad_vss_n0``      ``VSS``          ``sg13g2_IOPadVss``     VSS
   7         ``u_pad_scan_en``     ``scan_en``      ``sg13g2_IOPadIn``      IOVDD
   8         ``u_pad_test_mode``   ``test_mode``    ``sg13g2_IOPadIn``      IOVDD
   9         ``u_pad_core_clk``    ``core_clk``     ``sg13g2_IOPadIn``      IOVDD
   10        ``u_pad_vdd_n0``      ``VDD``          ``sg13g2_IOPadVdd``     VDD
   11        ``u_pad_host_clk``    ``host_clk``     ``sg13g2_IOPadIn``      IOVDD
   12        ``u_pad_rst_n``       ``rst_n``        ``sg13g2_IOPadIn``      IOVDD
   13        ``u_pad_vss_n1``      ``VSS``          ``sg13g2_IOPadVss``     VSS
   14        ``u_pad_iovss_n0``    ``IOVSS``        ``sg13g2_IOPadIOVss``   IOVSS
   15        ``u_pad_scan_out_0``  ``scan_out[0]``  ``sg13g2_IOPadOut4mA``  IOVDD
   16        ``u_pad_scan_out_1``  ``scan_out[1]``  ``sg13g2_IOPadOut4mA``  IOVDD
   17        ``u_pad_scan_out_2``  ``scan_out[2]``  ``sg13g2_IOPadOut4mA``  IOVDD
   18        ``u_pad_scan_out_3``  ``scan_out[3]``  ``sg13g2_IOPadOut4mA``  IOVDD
   ========  ====================  ===============  ======================  ======

.. table:: East side, bottom to top

   ========  =========================  ====================  =======================  ======
   Position  Instance                   Pin or net            Cell                     Domain
   ========  =========================  ====================  =======================  ======
   1         ``u_pad_iovss_e0``         ``IOVSS``             ``sg13g2_IOPadIOVss``    IOVSS
   2         ``u_pad_host_out_data_0``  ``host_out_data[0]``  ``sg13g2_IOPadOut16mA``  IOVDD
   3         ``u_pad_host_out_data_1``  ``host_out_data[1]``  ``sg13g2_IOPadOut16mA``  IOVDD
   4         ``u_pad_vdd_e0``           ``VDD``               ``sg13g2_IOPadVdd``      VDD
   5         ``u_pad_host_out_data_2``  ``host_out_data[2]``  ``sg13g2_IOPadOut16mA``  IOVDD
   6         ``u_pad_host_out_data_3``  ``host_out_data[3]``  ``sg13g2_IOPadOut16mA``  IOVDD
   7         ``u_pad_vss_e0``           ``VSS``               ``sg13g2_IOPadVss``      VSS
   8         ``u_pad_iovdd_e0``         ``IOVDD``             ``sg13g2_IOPadIOVdd``    IOVDD
   9         ``u_pad_host_out_data_4``  ``host_out_data[4]``  ``sg13g2_IOPadOut16mA``  IOVDD
   10        ``u_pad_host_out_data_5``  ``host_out_data[5]``  ``sg13g2_IOPadOut16mA``  IOVDD
   11        ``u_pad_vdd_e1``           ``VDD``               ``sg13g2_IOPadVdd``      VDD
   12        ``u_pad_host_out_data_6``  ``host_out_data[6]``  ``sg13g2_IOPadOut16mA``  IOVDD
   13        ``u_pad_host_out_data_7``  ``host_out_data[7]``  ``sg13g2_IOPadOut16mA``  IOVDD
   14        ``u_pad_vss_e1``           ``VSS``               ``sg13g2_IOPadVss``      VSS
   15        ``u_pad_iovss_e1``         ``IOVSS``             ``sg13g2_IOPadIOVss``    IOVSS
   16        ``u_pad_host_out_valid``   ``host_out_valid``    ``sg13g2_IOPadOut16mA``  IOVDD
   17        ``u_pad_host_out_sop``     ``host_out_sop``      ``sg13g2_IOPadOut16mA``  IOVDD
   18        ``u_pad_irq``              ``irq``               ``sg13g2_IOPadOut16mA``  IOVDD
   ========  =========================  ====================  =======================  ======

.. table:: South side, left to right

   ========  ====================  ==============  ======================  ======
   Position  Instance              Pin or net      Cell                    Domain
   ========  ====================  ==============  ======================  ======
   1         ``u_pad_line0_p``     ``line0_p``     ``sg13g2_IOPadAnalog``  AVDD33
   2         ``u_pad_line0_n``     ``line0_n``     ``sg13g2_IOPadAnalog``  AVDD33
   3         ``u_pad_ref0_hi``     ``ref0_hi``     ``sg13g2_IOPadAnalog``  AVDD33
   4         ``u_pad_ref0_lo``     ``ref0_lo``     ``sg13g2_IOPadAnalog``  AVDD33
   5         ``u_pad_ref0_cm``     ``ref0_cm``     ``sg13g2_IOPadAnalog``  AVDD33
   6         ``u_pad_avdd12_0``    ``AVDD12``      ``sg13g2_IOPadAnalog``  AVDD12
   7         ``u_pad_avdd33_0``    ``AVDD33``      ``sg13g2_IOPadAnalog``  AVDD33
   8         ``u_pad_avss_0``      ``AVSS``        ``sg13g2_IOPadAnalog``  AVSS
   9         ``u_pad_sample_clk``  ``sample_clk``  ``sg13g2_IOPadAnalog``  AVDD12
   10        ``u_pad_avss_2``      ``AVSS``        ``sg13g2_IOPadAnalog``  AVSS
   11        ``u_pad_avss_1``      ``AVSS``        ``sg13g2_IOPadAnalog``  AVSS
   12        ``u_pad_avdd33_1``    ``AVDD33``      ``sg13g2_IOPadAnalog``  AVDD33
   13        ``u_pad_avdd12_1``    ``AVDD12``      ``sg13g2_IOPadAnalog``  AVDD12
   14        ``u_pad_ref1_cm``     ``ref1_cm``     ``sg13g2_IOPadAnalog``  AVDD33
   15        ``u_pad_ref1_lo``     ``ref1_lo``     ``sg13g2_IOPadAnalog``  AVDD33
   16        ``u_pad_ref1_hi``     ``ref1_hi``     ``sg13g2_IOPadAnalog``  AVDD33
   17        ``u_pad_line1_n``     ``line1_n``     ``sg13g2_IOPadAnalog``  AVDD33
   18        ``u_pad_line1_p``     ``line1_p``     ``sg13g2_IOPadAnalog``  AVDD33
   ========  ====================  ==============  ======================  ======

AFE 0 uses south pads 1 to 8 and AFE 1 pads 11 to 18 in the reverse order,
because AFE 1 is mirrored. The three ``AVSS`` pads are one net on the die, and so
are the two ``AVDD12`` pads and the two ``AVDD33`` pads.

Supplies
--------

The core and I/O nets feed the pad ring and the core grid. The three AFE nets
run from their south pads to the two AFEs alone, apart from the ring's supplies
and the core grid. The voltages of each corner are given under Corners below.

==========  ====  ===============  ==================================
Net         Pads  Current per AFE  Current in all
==========  ====  ===============  ==================================
``VDD``     6                      112 mA without the pads (route_22)
``VSS``     6                      return of ``VDD``
``IOVDD``   4                      not reported
``IOVSS``   4                      return of ``IOVDD``
``AVDD12``  2     15 mA            30 mA
``AVDD33``  2     24 mA            48 mA
``AVSS``    3     39 mA (return)   78 mA
==========  ====  ===============  ==================================

The ``VDD`` current is taken from the project's power report of route_22 at the
typical corner, with 0.2 transitions a ``core_clk`` cycle on every net and input
and both clocks at their constraint frequency. The report gives 198.2 mW in all,
of which 134.7 mW is drawn by the core cells and macros (112 mA at 1.20 V) and
63.5 mW by the pads. It charges the pads to the core rails, so it gives no
``IOVDD`` current. The static drop at that load is 1.21% on ``VDD`` and 1.18% on
``VSS``, against a limit of 3%. The sign-off's own power check, with the
activity of the bench's sustained workload, gives 275.7 mW, of which 149.8 mW
is charged to the pad cells, most of it to the 18 analog pads through their
unconnected 15 pF ``padres`` pin at the tool's default activity, and a static
drop of 1.10% on ``VDD`` and 0.91% on ``VSS`` (route_22).

The AFE currents are requirements of the AFE. They are not in its Liberty, which
has no leakage, so the power report leaves them out. The AFE supply wiring on
the die is sized from this table (Specification, section Power). Its
electromigration check puts the worst wire or cut at 53.1% of its DC limit, a
TopVia1 cut of ``AVDD12`` (route_22). The limits are the technology LEF's, which hold for 105 C.

Clocks and board timing
-----------------------

==============  =======================================  ========  ===========================================
Clock           Frequency                                Pad       Use
==============  =======================================  ========  ===========================================
``core_clk``    133 MHz (7.518 ns)                       north 9   every core register, the SRAMs and the ``clk`` pin of both AFEs
``host_clk``    50 MHz (20 ns)                           north 11  the host streams, asynchronous to ``core_clk``
``sample_clk``  one period per symbol, up to 1.424 MHz   south 9   analog, wired straight to the ``sample_clk`` pin of both AFEs and not timed
==============  =======================================  ========  ===========================================

The two digital clocks need no phase relation. Their jitter on the board must fit
in the uncertainty of the constraints, which is 0.23 ns for setup and 0.05 ns for
hold on both clocks.

The host streams are timed at the pads against the rising edge of ``host_clk``
at its pad. The constraints take every board driver to be a ``sg13g2_buf_4`` and
every output load to be 10 pF. That load is above the output pads' Liberty
capacitance limit but inside their delay tables, so a heavier load is not
covered.

=====================================================================  ===============================================
Pins                                                                   Requirement at the pads
=====================================================================  ===============================================
``host_in_data[7:0]``, ``host_in_valid``, ``host_in_sop``              Input delay at most 10 ns and at least 2 ns after the edge
``host_out_data[7:0]``, ``host_out_valid``, ``host_out_sop``, ``irq``  Valid at most 12 ns after the edge into 10 pF, with no change before the edge
=====================================================================  ===============================================

The sign-off timing of route_22 meets these figures at the host pads, with
2.624 ns of setup slack at the host output pads at the slow corner. Over the
whole chip its worst setup slack is 0.401 ns at the slow corner and its worst
hold slack 0.075 ns at the fast corner, in both modes, at a data pin of a
coefficient bank, so that figure rests on the -55 C SRAM view (Corners,
below).

``rst_n`` asserts at once. You must hold it low for at least 200 ns with both
clocks running, and its release needs no timing against either clock, because
each clock domain releases through its own synchronizer (Interface, section
Resets). Outside test the board must hold ``scan_en``, ``test_mode`` and
``scan_in[3:0]`` low, and ``scan_out[3:0]`` then stay low.

Test mode and scan
------------------

Every flop is a scan flop. After placement the flops are stitched into four
chains in the order of their places, so the length and order of each chain
change from one build to the next. Each build lists its chains in
``$(RESULTS)/scan_chains.tsv`` with the chain, position, instance, cell and clock
of every stage, and patterns must be made from that list. The chains of route_22
are:

=====  ================================  =====  ===========================================================
Chain  Pins                              Flops  Clock
=====  ================================  =====  ===========================================================
0      ``scan_in[0]``, ``scan_out[0]``   1,548  ``core_clk``
1      ``scan_in[1]``, ``scan_out[1]``   1,548  ``core_clk``
2      ``scan_in[2]``, ``scan_out[2]``   1,548  ``core_clk``
3      ``scan_in[3]``, ``scan_out[3]``   1,548  164 on ``core_clk``, a lockup latch, then 1,384 on ``host_clk``
=====  ================================  =====  ===========================================================

A bit on ``scan_in[n]`` reaches ``scan_out[n]`` as many rising edges later as
chain ``n`` has flops. The lockup latch adds no cycle. It is open while
``core_clk`` is low, so it holds the last ``core_clk`` bit for half a cycle. Each
``scan_out`` is the chain's end ANDed with ``test_mode``.

During the test the tester holds the pins as follows.

================================  =====================================================
Pins                              In shift
================================  =====================================================
``test_mode``                     High throughout the test
``scan_en``                       High while shifting
``core_clk``, ``host_clk``        Both pads driven from one 25 MHz waveform (40 ns period, high for the first 20 ns)
``rst_n``                         Low to reset the chip, then high while shifting
``scan_in[3:0]``, ``host_in_*``   Changed 2 to 10 ns after the rising edge
``scan_out[3:0]``                 Strobed 10 ns before the next rising edge, into 10 pF
================================  =====================================================

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n``
reaches every register at once and must stay high while you shift. The
constraints of this mode time ``host_out_*`` and ``irq`` like ``scan_out``. The
scan shift simulation (``tests/scan/run.sh``) follows this protocol with the host
inputs held low and the analog pins left open, and it compares every chain
against the chain list. It passed on the final netlist of route_22. The project
times and simulates the shift only.

AFE macro views
---------------

Each AFE (``u_afe0``, ``u_afe1``) is the black box ``afe_line``, 420 x 360 um.
Its LEF, its Liberty at the three kit corners and the stub ``rtl/afe_line.sv``
are written by the project. You regenerate the LEF and Liberty with
``python3 views/gen_afe_views.py`` and check all four views with
``python3 tests/check_afe_views.py``, which also times a small netlist in
OpenSTA at every corner.

Pins
~~~~

The digital pins are 0.26 x 1 um Metal2 shapes on the north edge, centred on
3.36 um slots. That slot is a whole number of both the 0.48 um and the 0.42 um
track pitch, and the macro is 125 slots wide. The pins therefore stay on the
vertical tracks in every orientation, provided that you place the macro origin
on a multiple of 0.48 um in x. The analog signal pins are 3 x 2 um Metal4
shapes and the supply pins 30 x 40 um TopMetal1 shapes, all on the south edge
in the order of their pads.

=====================  =========  =========  =====  ==========================
Pin                    Direction  Layer      Edge   x centre in R0 (um)
=====================  =========  =========  =====  ==========================
``tx_code[4:0]``       input      Metal2     north  184.80 (bit 0) to 198.24
``tx_strobe``          input      Metal2     north  201.60
``clk``                input      Metal2     north  208.32
``rx_strobe``          output     Metal2     north  215.04
``rx_sample[15:0]``    output     Metal2     north  218.40 (bit 0) to 268.80
``line_p``             inout      Metal4     south  33.60
``line_n``             inout      Metal4     south  77.28
``ref_hi``             inout      Metal4     south  120.96
``ref_lo``             inout      Metal4     south  164.64
``ref_cm``             inout      Metal4     south  208.32
``AVDD12``             power      TopMetal1  south  252.00
``AVDD33``             power      TopMetal1  south  295.68
``AVSS``               ground     TopMetal1  south  339.36
``sample_clk``         input      Metal4     south  383.04
=====================  =========  =========  =====  ==========================

Every layer from Metal1 to TopMetal2 is obstructed over the whole macro, except
a clearance of 0.5 um (2 um on TopMetal1) around the pins of that layer. The cut
layers are left open in the LEF because a via needs metal on both sides, and the
floorplan blocks them over the macro instead. The 25 um halo is not part of the
LEF, so the floorplan adds it. Inputs carry an antenna gate area of 0.3 um2, and
outputs and analog pins a diffusion area of 1.4 um2, the sizes of a
``sg13g2_buf_4``.

Timing
~~~~~~

All figures are referred to the ``clk`` pin, which the clock tree balances like a
register clock pin. They are the same at every corner.

=====================================================  ======  ==============================
Figure                                                 Value   Liberty
=====================================================  ======  ==============================
``clk`` to ``rx_sample``, ``rx_strobe``, latest        2.4 ns  ``rising_edge``, max paths
``clk`` to ``rx_sample``, ``rx_strobe``, earliest      0 ns    ``rising_edge``, min paths
``tx_code``, ``tx_strobe`` setup                       1.5 ns  ``setup_rising``
``tx_code``, ``tx_strobe`` hold                        0.2 ns  ``hold_rising``
Clock insertion inside the macro                       1.1 ns  attribute on ``clk``, no arc
=====================================================  ======  ==============================

The insertion figure is information only, because the other figures already
include it. Inputs present 5 fF. Outputs drive up to 0.25 pF, with the output
transitions of a ``sg13g2_buf_4`` at the kit's smallest input slew. The digital
pins and ``sample_clk`` are related to ``AVDD12`` and ``AVSS``, and the line and
reference pins to ``AVDD33`` and ``AVSS``. ``sample_clk`` and the analog pins
carry no timing.

Each output has two ``rising_edge`` groups from ``clk``, one of 2.4 ns and one of
0 ns. OpenSTA folds groups with the same pins, type and conditions into the
first one, so the two groups differ only in their ``sdf_cond`` label
(``latest``, ``earliest``). They carry no ``when`` condition, so case analysis
cannot turn either of them off. Note that an SDF written from these views names
the two labels as conditions, which an outside SDF reader may reject. The
capture flops of ``rx_sample`` and ``rx_strobe`` see a zero clock-to-output
delay, so expect hold buffers on these 17 nets wherever the flop clock arrives
later than the AFE clock pin.

The AFE pin report (``scripts/afe_pin_report.tcl``) checks every AFE pin against
these figures on the final layout. In route_22 all 94 checks passed at each
corner, with these margins (ns):

===============  ================  ======================  ======================
Corner           ``clk`` arrival,  Worst setup slack,      Worst hold slack,
                 AFE 0 and AFE 1   outputs and inputs      outputs and inputs
===============  ================  ======================  ======================
slow_1p08V_125C  2.510, 2.862      2.845, 3.031            0.327, 0.908
typ_1p20V_25C    1.658, 1.929      3.525, 4.119            0.178, 0.403
fast_1p32V_m40C  1.161, 1.380      3.914, 4.728            0.100, 0.143
===============  ================  ======================  ======================

Assumptions
~~~~~~~~~~~

The figures above are the AFE's requirements, not a characterization. The AFE
has no earliest output time yet, so the views assume 0 ns until the AFE design
gives a figure. Every hold check on ``rx_sample`` and ``rx_strobe`` rests on that
assumption, and the tightest has 0.100 ns of slack at the fast corner
(route_22). A later earliest time only adds hold slack.

Corners
-------

=================  ===========  =========================  =========================  ===============
Corner             Temperature  ``VDD``, ``AVDD12`` (V)    ``IOVDD``, ``AVDD33`` (V)  SRAM Liberty
=================  ===========  =========================  =========================  ===============
slow_1p08V_125C    125 C        1.08                       3.0                        slow_1p08V_125C
typ_1p20V_25C      25 C         1.20                       3.3                        typ_1p20V_25C
fast_1p32V_m40C    -40 C        1.32                       3.6                        fast_1p32V_m55C
=================  ===========  =========================  =========================  ===============

The kit has no SRAM view at -40 C. Its fast SRAM view is characterized at -55 C
and stands in for the SRAMs at the fast corner, so every fast-corner figure on an
SRAM path rests on that view. The parasitics come from one extraction at
nominal, with 12% more capacitance at the slow corner, 12% less at the fast
corner and nominal resistance at every corner.

Hand-off views
--------------

``make views`` writes the hand-off views into ``$(RESULTS)/views``, where
``$(RESULTS)`` is ``build/flow/results/ihp-sg13g2/shdsl_ec_chip/base`` unless you
set ``FLOW_BUILD`` to another build folder. The folder is written afresh each
time, so it never holds a view of an earlier database.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Use
   * - ``shdsl_ec_chip.gds``
     - The finished layout with the kit's seal ring and metal fill. The cell
       ``afe_line`` is empty, because the AFE has no layout here.
     - Tape-out, once the AFE layout is merged into ``afe_line``
   * - ``shdsl_ec_chip.lef``
     - Abstract of the whole die as a 2,600 um square block. Its pins are the
       bond pads, 70 x 70 um on TopMetal2, with the seven supply nets.
     - Bonding diagram, package design and placement of the die in a module
   * - ``shdsl_ec_chip.v``
     - Final netlist
     - Gate-level simulation and timing
   * - ``shdsl_ec_chip_power.v``
     - Final netlist with supply ports, keeping the taps, decaps and fill
     - LVS against the GDS
   * - ``shdsl_ec_chip_slow_1p08V_125C.lib``, ``shdsl_ec_chip_typ_1p20V_25C.lib``,
       ``shdsl_ec_chip_fast_1p32V_m40C.lib``
     - Timing model of the functional mode, with clock latency from the tree
     - Board and system timing with the chip as one cell
   * - ``spef/<corner>.spef``
     - Parasitics of each corner with ``|`` as the divider, matching the routed
       database
     - Timing of the routed database, ``$(RESULTS)/6_final.odb``
   * - ``spef/netlist/<corner>.spef``
     - The same parasitics with ``/`` as the divider and each slash in a name
       escaped
     - Timing of the Verilog netlists
   * - ``shdsl_ec_chip_func.sdc``, ``shdsl_ec_chip_scan_shift.sdc``
     - Constraints of each mode as read against the final netlist, with library
       names replaced by a wildcard
     - Timing of the netlist at any corner
   * - ``afe/afe_line.lef``, ``afe/afe_line_<corner>.lib``,
       ``afe/afe_channel_pkg.sv``, ``afe/afe_line_model.sv``
     - The AFE views and behavioural model of the sign-off. The model
       converts at each rising edge of ``sample_clk`` and raises ``rx_strobe``
       for one cycle 0.2 ns after the third rising edge of ``clk`` later than
       it, so the chip captures the strobe at the fourth. ``rx_sample`` then
       holds the sample of the line at the ``sample_clk`` edge, from the codes
       that both AFEs had received before it. The line's echo and crosstalk
       taps, offset and noise are settings of ``afe_channel_pkg``, zero unless
       a testbench sets them, so by default ``rx_sample`` is 0.
     - Placement and simulation of the AFE
   * - ``afe/afe_pins_<corner>.rpt``
     - AFE pin report at each corner
     - The AFE margins above, for this build
   * - ``MANIFEST.tsv``
     - The run, the commit (marked ``-dirty`` for a changed tree), the database
       with its size, then every file with its size and SHA-256
     - Record of the build that the views came from

Where ``<corner>`` stands, there is one file for each of ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The AFE pin reports are kept whatever
their verdict, so that ``make check-views`` and the sign-off can judge them. The
timing model has no derate on its input checks and keeps only the latest path of
each output, so its slack at the host ports can exceed that of the netlist.
The missing derate grows with the clock latency: on route_22 the model read
0.208 ns optimistic at the slow corner, 0.133 ns at typical and 0.090 ns at
fast, each at ``host_in_data[6]``. ``make check-views`` allows a difference of
0.25 ns. Add that margin where you time the chip's ports with the model.

The abstract LEF and the GDS place each analog signal port (``line*``,
``ref*``, ``sample_clk``) on a 1.2 um Metal3 square at the inner edge of its
pad, where the AFE wiring meets the pad, and not on its bond pad. The bond pad
is joined to that net through the pad cell, as for every other pad.

To rebuild the views from a clean checkout, set ``PDK_ROOT`` and ``FLOW_HOME``
and run ``make signoff``. It clears the flow's results, runs the flow from
synthesis to the finished GDS, writes the views, and then runs the sign-off
command and every project check, the view check included. In route_22 its
stages took 2 h 14 min on eight threads in all, and the pad edge check, which
its commit did not yet run, 2 min 31 s on four threads. The other targets are:

- ``make views`` runs whatever flow stages are missing and writes the views.
- ``make views-only`` writes the views of a finished build without its flow
  stages.
- ``make check-views`` checks the views as you read them. It holds each file to
  the manifest, the AFE views and constraints to those of the sign-off, and the
  ports of the netlists, LEF, Liberty and GDS to one another, and it times the
  model against the netlist with its parasitics.

The view check does not compare the GDS with the netlist transistor by
transistor, which the sign-off's LVS does, and it reads only the top cell, its
extent and its labels. It checks the SDC of scan shift but writes no timing
model for that mode. It compares the AFE behavioural model only byte for byte
with the one the bench uses, and it does not read the SPEF written for the
routed database. Time the netlist SPEF against the netlist with supply pins:
the plain netlist leaves out the antenna cells, whose nets the SPEF holds.

``NUM_CORES`` sets the threads (4 unless set), and ``RUN`` names the run in the
manifest, the build folder's name unless set.

Two clean builds of one commit give the same layout, but not every view
repeats byte for byte. The release 1.0 views of route_17 and route_18, two
clean builds of the same flow eight hours apart on eight threads, were compared
file by file:

- The netlists, the netlist with supply ports, the LEF, both SDC files and the
  AFE views are equal byte for byte, and so are the two databases in size.
- The GDS files differ only in the modification and access dates that every
  library and structure record carries (412 records). With those dates set to
  zero the two files are equal.
- Each SPEF differs only in its ``*DATE`` line.
- Each Liberty file lists the two setup checks of ``rst_n``, against
  ``core_clk`` and against ``host_clk``, in the other order, with the same
  values. The model writer's order of arcs from one pin is not fixed.
- The AFE pin reports name the database, constraints and parasitics that they
  read by their full paths, which hold the build folder.
- The manifests name their run and commit.

So checksums in a manifest identify one build. To compare two builds, compare
the GDS without its dates, the SPEF without its date line, and the Liberty
files arc by arc.

The views of route_21 (release 1.3) were compared in the same way with those
of route_20 (release 1.2), whose sources differ only in the AFE model and
whose last repair stage was added while it ran. The Liberty files are equal
byte for byte as well; ``afe/afe_channel_pkg.sv`` is the one file that
differs in content. The views of route_22 (release 1.4) were held to
route_21's manifest only, since route_21's files were not at hand: the
netlists, the LEF, both SDC files and the AFE views have route_21's
checksums, the Liberty files and every SPEF have route_21's sizes, and the
GDS is 9,984 bytes smaller.

Changes from earlier releases
-----------------------------

Release 1.4 mends the AFE supply stacks. The analog pad's layout holds a row
of Via2 cuts 0.05 um inside its core-side edge, which its LEF does not show.
Each stack's Via2 array now starts 0.3 um above that edge, 0.40 um from those
cuts. In releases 1.0 to 1.3 it started 0.05 um above the edge, 0.10 um from
them, which breaks the kit's V2.b (0.22 um) and V2.b1 (0.29 um in an array)
at each of the seven AFE supply pads (``u_pad_avdd12_*``, ``u_pad_avdd33_*``,
``u_pad_avss_*``). The sign-off command reads no cut inside a pad, so it did
not show them; the project's pad edge check (``scripts/pad_edge_drc.py``)
runs the kit's decks along the pad ring's inner edge and does. Each stack has
one row of Via2 cuts fewer. Nothing else in the sources changed: release 1.4's
netlists, LEF and SDC are release 1.3's byte for byte, its SPEF files and
Liberty models have release 1.3's sizes, and every figure of these notes is
the same.

Release 1.3 has the layout of release 1.2: its GDS, netlists, LEF, Liberty
models, SDC and SPEF are those of route_20 but for dates and paths. Its AFE
behavioural model declares every setting of ``afe_channel_pkg`` at the value
that ``afe_channel_pkg::reset()`` gives it, so the model strobes at each
rising edge of ``sample_clk`` in a simulation that calls nothing in the
package. The model of release 1.2 raised no ``rx_strobe`` there until a
testbench called ``afe_channel_pkg::reset()``.

Release 1.2 is a new layout of the sources with these changes against release
1.1, which was release 1.0's layout with an ECO:

- Canceler reset (Interface, Resets). The reset starts once the pass under way
  has written back and the coefficient write queue is empty, at any strobe
  spacing, and the packet engine waits only until it starts. Ticks from the
  command to the end of the clear start no pass. The tick logic runs on through
  the reset, so every strobe gives its codes and its ``RESIDUAL`` packet, and a
  command in the reset or clear of an earlier one starts both again. In
  releases 1.0 and 1.1 the reset never started while strobes came 93 to 99
  cycles apart, a strobe at its start was lost, and commands back to back could
  overflow the input FIFO.
- Every tick, in the clear too, takes a symbol from the transmit FIFO or counts
  an underrun, and the ``RESIDUAL`` packet of a tick without a pass comes 90
  core cycles after the tick, as a pass's does. Releases 1.0 and 1.1 sent the
  idle code at a tick in the clear whatever the FIFO held.
- ``STATUS.PASS`` reads 1 only while a pass runs.
- ``CONTROL.CANCEL_RESET`` reads 1 from the command until its clear has ended,
  so a ``REG_READ`` of ``CONTROL`` right behind the command reads it set.
  Releases 1.0 and 1.1 answered that read after the clear.
- The DC offset capture of release 1.1 (Interface, Reading a DC offset) is part
  of the sources. Release 1.0 returned the live low half.
- The AFE behavioural model converts at each rising edge of ``sample_clk``.

Pins, pads, packets, the other registers and the AFE interface are unchanged.
Release 1.2's layout is new. Release 1.3 keeps it, and release 1.4 keeps its
netlists and, as far as its views show, its routing, so the scan chains, the
clock tree and every figure of these notes are route_22's, and route_21's and
route_20's as well.
