.. ============================================================================
.. integration.rst
.. Views, clocks, budgets and obligations for chip integration
.. ============================================================================

=============================
Hayle-GEMM integration notes
=============================

1 Block
=======

Hayle-GEMM is a hard block of 320 x 280 um in ASAP7. It contains eight
placed instances of the hardened tile ``hayle_tile`` and the top level
``hayle_gemm`` with nine SRAMs. It runs on a core clock of 937.5 ps and an
asynchronous fabric clock of 2.5 ns. Its ports, registers, data formats and
reset behaviour are defined in the Hayle-GEMM interface, and its floorplan
and power grid in the Hayle-GEMM specification, sections 7 and 8. The block
uses every routing layer up to M9 over its whole area, so the chip routes
nothing across it.

2 Views
=======

The Makefile builds every view from a clean checkout into ``build/``. No
view is kept in the repository. The views are listed in the following
table.

=========  ======================  ============================================
View       Levels                  Content
=========  ======================  ============================================
GDS        top, tile               layout. The top's GDS contains the tiles.
LEF        top                     abstract of the routed top, with the M4
                                   signal pins on the west and east edges
                                   and each used layer obstructed whole
tile LEF   tile                    abstract used by the top, with the kept M6
                                   bands open
Liberty    top, tile               timing models at SS, TT and FF, in mode
                                   ``func`` for the top, each with its clock
                                   insertion delay
netlist    top, tile               Verilog. The top instantiates ``hayle_tile``.
SPEF       top, tile               extracted parasitics of the routed design
SDC        top, tile               constraints for the modes ``func`` and
                                   ``shift``
=========  ======================  ============================================

3 Clocks and resets
===================

The chip must provide the clocks and resets listed in the following table.

================  ===================  =========================================
Port              Provide              Notes
================  ===================  =========================================
``core_clk``      937.5 ps, 10 ns in   enters at the middle of the west edge
                  shift
``fabric_clk``    2.5 ns, 10 ns in     enters at the middle of the east edge,
                  shift                asynchronous to ``core_clk``
``core_rst_n``    active low           at least 20 ns with both clocks running
``fabric_rst_n``  active low           at least 20 ns with both clocks running
================  ===================  =========================================

Either reset may be asserted asynchronously and alone. Both clocks must run
while a reset is held, because each reset is also synchronized into the
other domain. Release is synchronized inside the block. The stream partners
must be reset together with ``core_rst_n``, because a core reset does not
drain packets that it cuts. What each reset does alone is given in the
Hayle-GEMM interface, section 6.

4 Port timing
=============

Each budget is the external share of the cycle, counted from the mean clock
arrival at the block's port registers. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF. The budgets are listed in the
following table.

============================  ===========  =====  ========  ======
Ports                         Clock        Mode   Input     Output
============================  ===========  =====  ========  ======
all three streams             core_clk     func   420 ps    470 ps
AHB-Lite                      fabric_clk   func   1.0 ns    1.0 ns
``irq``                       fabric_clk   func   -         1.0 ns
``scan_in``, ``scan_out``     chain clock  shift  4.0 ns    4.0 ns
``scan_en``, ``test_mode``    -            both   constant  -
============================  ===========  =====  ========  ======

An input budget of 420 ps leaves the block 489.5 ps of the 937.5 ps cycle
after the 28 ps uncertainty, and an output budget of 470 ps leaves it
439.5 ps. Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF.

The reset pins are asynchronous and have no budget against a clock. Inside
the block each reaches its synchronizers within one core period (937.5 ps)
of the pin, and every register through the test bypass within the 10 ns
shift period, both counted from the pin without clock latency.

5 Stream partners
=================

The code source, the parameter source and the result sink must meet the
following obligations.

* Each input stream carries one packet per layer, ended by ``tlast``. The
  parameter packet follows the record order of the Hayle-GEMM interface,
  section 3.4.
* A source may present its packet before START. The block holds ``tready``
  low until the layer runs.
* A source always completes a packet that it has begun. After an abort the
  block accepts and discards beats up to ``tlast``, and it refuses the next
  START until both input packets have ended.
* The result sink accepts one packet per layer. After an abort a waiting
  result beat stays valid until it is accepted, and a cut packet is closed
  by one beat of zeros with ``tlast``.
* The partners are reset with ``core_rst_n``. A fabric reset alone needs
  no reset of the partners: a layer that it aborts, including one whose
  START was accepted just before it, drains both input packets through
  ``tlast`` (Hayle-GEMM interface, sections 6.2 and 6.3).

For full throughput the code source keeps ``tvalid`` high (64 beats per
65 cycles), the parameter source keeps up to 57 beats per 65 cycles, and
the result sink keeps ``tready`` high. The block then bins 63.02 weights a
cycle with no stall between strips, blocks or passes.

6 AHB-Lite slave
================

The register block is a 32-bit AHB-Lite slave on ``fabric_clk`` with a
4 KB window decoded on ``haddr[11:0]``. Only word accesses are supported.
Reads and writes complete with no wait state and OKAY, except that a
write to CTRL takes one wait state, and errors get a two-cycle ERROR
response (Hayle-GEMM interface, section 5.2). ``hburst``, ``hprot`` and
``hmastlock`` are ignored. The ``hready`` input must be the bus's ``hready`` from the
interconnect, not this block's ``hreadyout``, because a transfer addressed
to the block while it is in reset is captured from it and served after the
reset. ``irq`` is a level output on ``fabric_clk``. The registers are
listed in the Hayle-GEMM interface, section 5.

7 Power grid
============

The block is fed only through bumps at (20 + 40i, 20 + 40j) um from its
lower left corner, for i = 0 to 7 and j = 0 to 6. A bump carries VDD where
i + j is even and VSS where it is odd, which gives 28 of each. The chip's
40 um bump grid must therefore line up with the block's origin, with the
same checkerboard. Under the bumps the block runs M9 north-south and M8
east-west in 2 um straps, and two M9 straps of each net lie under every
16 um pad. Each pad must connect to both M9 straps of its net, because
the sign-off feeds the top on both (Hayle-GEMM specification, section 8).

The block's IR budget is a static drop of 2.4% per rail at the power-virus
power, measured from the bump sites to the cells. It is split as 1.8% for
the top and 0.6% for the tiles. The drop above the bumps belongs to the
chip. The SRAMs are counted at 6 mW (256x128) and 4 mW (256x64) at full
rate, 46 mW in all.

8 Scan and test
===============

Scan is full, with 116 chains. Chains 0 to 79 belong to the tiles (tile
``t`` has chains ``10t`` to ``10t+9``) and chains 80 to 115 to the top. No
chain holds more than 450 flip-flops by plan, and each stays in one clock
domain. The count of top chains is fixed at the first synthesis and can
widen ``scan_in`` and ``scan_out`` (Hayle-GEMM design review, row D5). The
test modes are listed in the following table.

=======  ===========  =============  ================================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  ================================
func     0            0              937.5 ps and 2.5 ns
shift    1            1              10 ns on both clock pins
=======  ===========  =============  ================================

In test mode the reset pins act directly on the logic and bypass the
synchronizers. The SRAMs are not on the chains. They are tested by memory
BIST, started with CTRL.BIST_START over AHB-Lite while the block is idle.
It runs for 2,560 core cycles and raises BIST_END within 2,580 core cycles
of the end of the write (Hayle-GEMM interface, section 6.4).

9 Sign-off status
=================

Sign-off has been run at both levels. The tile's run passes, and the
top's still has checks open, so the block is not signed off. The result of
every target and the run that measured it are listed in the Hayle-GEMM
README, section Targets and results.
