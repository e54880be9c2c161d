.. ============================================================================
.. README.rst
.. Run table and run records
.. ============================================================================

======================
Hayle-GEMM run records
======================

1 Run table
===========

The runs that decided something are listed in the following table. Slack
is setup slack at SS, with placement parasitics and ideal clocks up to
placement, with propagated clocks after the clock tree and with extracted
parasitics after routing. Hold is at FF in sign-off runs and at SS
otherwise. Hold, overflow and DRC are not measured before clock-tree
synthesis and routing.

===============  ===================  =========  =========  ======  ========  =====  ===============================
Run              Stage reached        WNS (ps)   TNS (ps)   Hold    Overflow  DRC    Area
===============  ===================  =========  =========  ======  ========  =====  ===============================
top-synth-1      synthesis, both      -          -          -       -         -      tile 3,532 um2, top 18,172 um2
rtl-bench-1      RTL simulation       -          -          -       -         -      -
tile-place-1     tile placed          +0.3       0          -       -         -      tile 3,822 um2 in 78.6 x 86.4 um
top-place-1      top placed           +8.5       0          -       -         -      die 320 x 280 um
top-place-2      top placed           +12.2      0          -       -         -      die 320 x 280 um
top-place-3      top placed           +9.3       0          -       -         -      die 320 x 280 um
ci-1             CI, early top fails  +0.3       0          -       -         -      tile as tile-place-1
ci-2             CI on a clean clone  +0.3       0          -       -         -      tile as tile-place-1
ci-3             CI on a clean clone  +0.3       0          -       -         -      tile as tile-place-1
tile-route-1     tile routed, GDS     -1.1       -1.1       +9.5    0         0      tile 4,195 um2, 62.5%
tile-signoff-1   tile sign-off        -1.1       -1.1       +2.8    0         0      as tile-route-1
top-bench-2      RTL simulation       -          -          -       -         -      -
tile-eco-1       tile ECO, unrouted   -          -          -       -         -      +10 buffers, +34 hold buffers
top-route-1      top global route     -51.7      -333.8     -85.6   yes       -      76,882 cells with tiles
tile-signoff-2   tile sign-off        -1.1       -1.1       +2.8    0         0      as tile-route-1
ci-4, ci-5       CI on a clean clone  +0.3       0          -       -         -      tile as tile-place-1
top-bench-3      RTL simulation       -          -          -       -         -      -
tile-route-2     tile routed, ECO     +17.3      0          +3.9    0         0      30,115 cells, 62.6%
tile-signoff-3   tile sign-off        +17.3      0          +3.9    0         0      as tile-route-2
tile-route-3     tile, top straps     +2.0       0          +3.4    0         0      IR 0.81% / 0.84% (--only ir)
top-cts-2        top tree (trials)    -10.0      -          -2.3    -         -      65,695 cells with tiles
top-route-2      top global route     -148.0     -3,076     -16.6   0         -      70,510 cells, 16 um channels
tile-signoff-4   tile sign-off        +2.0       0          +3.4    0         0      30,121 cells, IR 0.81% / 0.84%
top-bench-4      RTL simulation       -          -          -       -         -      -
tile-ir-1        tile trial, decaps   -2.6       -          +11.4   0         -      IR 0.54% / 0.53% at 10_final
top-route-3      top global route     -297.9     -          -116.4  13        -      59,844 cells placed; stopped in repair
===============  ===================  =========  =========  ======  ========  =====  ===============================

2 top-synth-1: first synthesis and the lane count
=================================================

Both levels were synthesized by ORFS with Yosys at the WC corner, with the
lane and drain hierarchy kept in the tile. The counts are given in the
following table.

=========  ==========  ===========  ============  ===========
Level      Cells       Flip-flops   Estimate      Limit
=========  ==========  ===========  ============  ===========
tile       27,823      4,403        23,000        46,000
top        62,893      14,620       16,000        32,000
=========  ==========  ===========  ============  ===========

The tile is 21% above its estimate and well inside its limit, so LANES
stays at 4. Three lanes would come to about 20,900 cells (an estimate,
scaled from the four-lane count), which is nearer the estimate, but eight
tiles of three lanes bin only 48 weights a cycle and cannot meet the
required 64 weights a cycle. No lane count is therefore put to review.

The top is almost four times its estimate and above the 48,000 cells that
the size check allows after synthesis. The flip-flops alone come to 14,620,
and each of them is mapped to a DFFHQN with an output inverter and a
synchronous-reset gate. The largest stores are the outlier record queue
(2,061 flip-flops, 6,064 cells), three strip buffers of results (1,280
flip-flops and 4,055 cells each), the scale buffer and table read path
(5,776 cells), the code skid buffer (2,778 cells) and the activation queue
(3,365 cells). The miss stands in the pending list. Ways to close it are a
claim of result credit at the closing swap, which would need two strip
buffers instead of three, an outlier queue of eight records, and dropping
the reset of pure data registers. Each changes the plan and goes through
review first.

3 rtl-bench-1: testbench, coverage and mutants on RTL
=====================================================

All twelve bench runs passed under ``signoff run --only design,bench``.
Together they simulate about 343,000 core cycles in 11 s of CPU time. The
figures printed by the bench are listed in the following table.

==================================  =======  =================================
Figure                              Value    Layer
==================================  =======  =================================
``weights_per_kcycle`` (workload)   63,044   K = 4224, N = 256, 8 outliers
``weights_per_kcycle_k128``         63,015   K = 128, 8 outliers
``weights_per_kcycle_k1024``        63,015   K = 1024, 8 outliers
``weights_per_kcycle_k4096``        63,015   K = 4096
``weights_per_kcycle_k4224``        63,010   K = 4224, 17 strips, 8 outliers
==================================  =======  =================================

Coverage reached 99.7% of lines (1,838 of 1,844) and 98.3% of branches
(703 of 715). The uncovered lines are in the parameter-order tracker's
far-end cases. The mutants check caught 24 of 30 mutants over all modules
(26 needed) and 18 of 20 in control logic (14 needed). The six survivors
are a lane compare of the outlier seed, two clock-gate enables that act
only during reset, the reset-synchronizer bypass, a held read-data bit that
no pair selection reads and a synchronizer's reset value. None was seen at
a port by any run so far, and none has been proved equal to the design.

4 tile-place-1: tile floorplan and placement
============================================

The scan netlist has 3,852 um2 of cells, more than the 3,584 um2 that an
80 um pitch holds in a square tile at 56%. The floorplan script therefore
kept the width at 78.624 um and grew the height to 86.4 um, 1.099 times
the width, for 57.4% utilization. This leaves a channel of 1.4 um between
tiles. The lanes stand in four columns of 19.55 x 66.15 um with the drain
unit in a strip along the spine edge. The placed figures are

    cells 26739
    R    15687   58.7%
    SL    4926   18.4%
    L     6126   22.9%
    wns 0.2847722069542462
    tns 0.0

The worst path runs from the drain's bin index through the 16-to-1 bin
select of lane 3 into the drain's select register. Ten chains hold 440 or
441 flip-flops each. The floorplan check passed on utilization (56.9%),
outline, the seven M6 bands kept for the top (31.1% of the height), pin
sides (334 pins on M5 at the spine edge), scan chains and routing layers.
It was also seen to fail on the bad tile in ``tests/cases``.

.. image:: tile-place-1.png
   :width: 300

5 top-place-1: top floorplan and placement
==========================================

The top was placed on the die of 320 x 280 um with the tiles' early
abstract. Global placement left the core clock 231 ps short::

    u_result_unit/pair[41]$_SDFFE_PN0P_/D   886.03  1117.46  -231.43 (VIOLATED)
    u_code_memory/write_bank$_SDFF_PP0_/D   865.86   906.06   -40.20 (VIOLATED)
    u_ingest/u_param_skid/ready$_SDFF_PN0_/D 887.59  920.35   -32.75 (VIOLATED)

The result pair was read from three strip buffers by a select register that
fanned out to 50 and 32 loads and then crossed the spine. Repair after
placement recovered the slack to +8.5 ps, but with heavy buffering. The
RTL was then changed so that each strip buffer decodes its pair select into
registered one-hot enables and registers its own selected pair, and the
skid buffer, queue and code memory form their ready and bank decisions from
flip-flops first. The bench passed unchanged after the change.

The run also showed that 14 core chains of the top would hold 1,028
flip-flops each, twice the limit. The top's scan was widened to 36 chains
(34 on the core clock, 2 on the fabric clock), so ``scan_in`` and
``scan_out`` are now 116 bits wide.

6 top-place-2: top placement after the RTL change
=================================================

The changed RTL synthesized to 59,929 top cells with 14,936 flip-flops.
Global placement now left the core clock 30 ps short (TNS -181 ps), within
the 47 ps allowed, and repair after placement closed it::

    Design area 73826 um^2 82% utilization.
    cells 59144
    SL   11830   20.0%
    L    27099   45.8%
    R    20215   34.2%
    wns 12.176870671593859
    tns 0.0

The 34 core chains hold 445 or 446 flip-flops and the fabric chain 244.
Chain 115 is spare. The spine is 107.2 um high between the rows of
86.4 um tiles. The SRAMs stand in seven columns, the two 256x64 pairs
stacked. The picture colours ingest orange, the result unit green, the
memories' logic olive and control violet. Control sits at the east end as
planned, but the placer spread much of the ingest's queues to the east end
too, away from the stream pins on the west edge. No region holds the
stream units at the west end yet, which is open work for the floorplan.

top-place-3 repeated the placement after the scan port count was taken
from the netlist, so that every planned port gets a chain. The 34 core
chains then hold at most 433 flip-flops and the two fabric chains 122 each.
Global placement left the core clock 33 ps short (TNS -220 ps), and repair
ended at ``wns 9.30949765443701`` with 59,144 cells and 20.0% SLVT. This is
the placement that ``make top`` rebuilds.

.. image:: top-place-3.png
   :width: 400

7 ci-1 to ci-3: CI on a clean clone
===================================

``.ci/run`` ran on a fresh clone with an empty home folder, in 12.5 and
13 minutes. In ci-1 the early check of the top failed on its constraints::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 77 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 0.375] ns as written at SS)
    fail driver/func: core_clk, core_rst_n, fabric_clk and 81 more: driven by
         BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The sign-off configuration of the top then named the scan ports' budgets
in func and the driver and load of clocks, resets and test controls, and
ci-2 passed. ci-3 repeated ci-2 after the scan port count was taken from
the netlist. In these runs the source checks (lock, design, bench, coverage
and mutants) ended SIGNOFF OPEN with the mutants miss listed. The mutants
check took 637 s and caught 23 of 30 over all modules and 19 of 20 in
control logic after the RTL change of section 5. The tile's flow gave
exactly the figures of tile-place-1 with six threads in place of eight.

8 tile-route-1: tile clock tree, routing and GDS
================================================

The first clock tree of the tile left the lane clock gates' enables 47 ps
short at SS. The path ran from the reset port, which keeps only the
spine-port budget of 450 ps, through a buffer tree of 111 loads into the
enable of ``u_shadow_gate``, whose clock arrives 160 ps before the
flip-flops' own::

    450.0  729.2 v input external delay
           1000.3   data arrival time
            953.5   data required time
            -46.8   slack (VIOLATED)

The tile now registers its reset once more (``reset_q``), so the port
drives one flip-flop and the enables start from a register. The bench
passed unchanged. With that change the tile reached the figures listed in
the following table (SS, 7 threads for the clock tree and global route,
12 for detailed routing).

========================  ==============  ==========  ==========  ===========
Stage                     Setup WNS (ps)  Hold (ps)   Cells       Other
========================  ==============  ==========  ==========  ===========
clock tree, repaired      +13.2           +5.9        29,995      2,760 hold buffers
global route, repaired    +9.8            +6.0        30,123      0 overflow, 33.7% of tracks
detailed route, RCX       -1.1            +9.5        30,123      0 DRC markers, 24 min
========================  ==============  ==========  ==========  ===========

Most hold buffers sit on scan links (1,647 end at an SI pin): the flow
times shift paths with the functional clock, and every link needs the
10 ps hold uncertainty and the 6 ps hold margin on top of the SDFH hold
time. The first detailed route was lost because filler placement failed
with ``DPL-0050 No fillers found for SLVTN``. Routing now saves its
database first, and the final stage places filler of all three Vt
flavours, without decaps, since decaps added after routing can break
spacing to the wires. The first final report also read no parasitics,
because ``extract_parasitics`` does not annotate the timer: the SPEF is now
read back. The picture below shows the routed tile of 78.6 x 86.4 um
(metals M3 to M6, drawn from its GDS).

.. image:: tile-route-1.png
   :width: 300

9 tile-signoff-1: first sign-off run of the tile
================================================

``signoff run signoff/hayle_tile.toml`` ran on the routed tile before its
ECO (``10_final``) in 42 minutes on three cores. It ended SIGNOFF FAIL. The
checks that failed are listed in the following table.

===========  ==========================================================  ==============================
Check        What failed                                                 Cause and fix
===========  ==========================================================  ==============================
structure    ``test_mode`` is an unread input                            the tile has no bypass; listed under [[allow]]
slack        setup at SS -1.1 ps, one endpoint                           ECO
electrical   160 pins over the 320 ps slew limit at SS; 10 scan outputs  ECO: repair_design on routed
             meet logic with no buffer                                   parasitics, buffers on the ports
ir           VDD 18.5% (116 mV), VSS 6.2% (39 mV), against 0.6%          see below
gatesim      all 24 netlist runs stop at time 0 on an assertion of       the bench now holds assertions
             ``hayle_crossing`` from a random start                      off until the first reset passed
record       no row in ``runs/signoff.csv``                              runs with ``--record``
===========  ==========================================================  ==============================

Every other check passed: lock, design, bench, coverage, mutants (tile
level), placement, size, crossings, grid, routing, DRC, LVS (metal traced
to the cells' pins, since the kit has no LVS deck), equivalence with the
synthesized netlist and with the RTL, parasitics, corners, clocks,
constraints and exceptions. The run's figures include a clock skew of
32.6 ps and a latency of 243 ps at SS, port skew of 13.8 ps, hold slack of
+2.8 ps at FF, 8.14 mW of virus power and 62.5% utilization.

The drop is local. The median pin sees 0.6 mV, and 949 VDD pins above the
0.6% bound all sit in the three top rows at the spine edge, with the worst
at (38.4, 85.9) um. The M5 straps stop short of the pin strip on that edge,
so the top rail has 3 via stacks instead of 15, and the spine-edge input
buffers of those rows draw their current along 0.018 um M1 and M2 rails.
The fix is in the floorplan (keep the rows under the pin strip free, or
give them their own M5 reach), which needs the tile to be placed and
routed again. It is open.

10 top-bench-2: bench, mutants and the project's own simulations
================================================================

The bench gained reset-latency checks and a test-mode reset run (inside
the twelve runs), written against the interface document's reset edges.
``signoff run --only mutants`` then caught 24 of 30 mutants over all
modules (80%, 26 needed) and 19 of 20 in control logic, one more than
before (the core copy of the fabric reset passed straight through its
test bypass). Coverage stayed at 99.7% of lines and 98.5% of branches. The
six survivors are listed in ``signoff/pending``. For each, the reasoning
behind the run found no port-visible difference within the specification:
the partial memory's strip address is offset alike for reads and writes,
the seed lane compare shifts a take by a cycle that no result shows, two
clock-gate enables differ only during reset in entries written before use,
held read-data bit 74 belongs to a pair that is always taken from the
SRAM output directly, and a synchronizer reset value differs only under
clocking that the specification does not allow. No proof was found for
any of them within the command's time.

The bench now holds the design's assertions off until the power-on reset
has passed the synchronizers (section 9), and all twelve runs passed again
on RTL in 200 s of two cores (``--only bench``).

The four-state simulation (``make four-state``, Icarus 13) holds every
input unknown except the test controls, applies both resets for 20 ns and
checks every control output in each of 600 core and 225 fabric cycles
after release. It passed, and ``make four-state-case`` saw it fail on a
result unit whose ``tlast`` register has no reset. The bench forces the
retiming flip-flops of the reset synchronizers to 0 at power-up, because
Icarus takes an unknown reset in ``if (!rst_n)`` as released, and a
register whose reset is only ever tested in an ``if`` (``ctrl_wait`` of the
register block, for one) can therefore still hide a missing reset.

The scan shift check (``make scan-shift-tile``) traced the ten chains of
the routed tile's netlist (4,404 scan flip-flops, longest 441) and shifted
505 cycles through all of them without a mismatch in 66 s. It failed, as
it must, on a copy with one link cut and on one with a flip-flop held out
of shift (``make scan-shift-case``). It has not run on a final top.

11 tile-eco-1: ECO stage on the routed tile
===========================================

The ECO stage (``11_eco``) reads the routed tile with its SPEF at SS and
FF, buffers the ten scan outputs, and repairs on extracted parasitics. In
this run ``repair_design`` saw 8 nets over the slew limit at the corners
loaded (the sign-off run counts 160 pins, most of them loads of those
nets) and buffered them, setup repair swapped one cell's Vt, and hold
repair added 34 buffers. 359 nets lost their wires and were routed again.

Detailed routing of the ECO did not finish in this session. It stopped
twice at its second iteration on a scan input next to a new buffer::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane/drain_bank\[82\]$_SDFF_PP0_/SI does not have access point
    [ERROR DRT-1231] Pin g_lane\[2\].u_lane/shadow_levels\[92\]$_SDFF_PN0_/SI does not have access point

The stage now catches that stop, removes the wires of every net of the
pin's cell and routes again. Each attempt took about 25 minutes on five
threads, because the router's first iteration walks the whole tile, and
the third attempt was stopped unfinished. The tile's views, GDS and
sign-off runs therefore still come from ``10_final``. A next run should
legalize the ECO's new cells with the neighbours of scan inputs kept in
place, or give the hold buffers padding, so that no access point is lost.

12 top-route-1: top clock tree and global route
===============================================

The top was taken on from its placement of this session (59,224 cells,
setup +19.8 ps at SS with ideal clocks), which was made on the views of the
routed tile before its ECO. The first tree gave a setup slack of
-4,168 ps, because the early tile view still had an unbuffered clock pin
of 864 fF. With the routed tile's views (9.9 fF) three faults remained.
They are listed in the following table with their fixes.

=====================================================  ======================================================
Seen after the tree (SS)                               Cause and fix
=====================================================  ======================================================
``core_rst_n`` to the result unit's clock-gate         the flow leaves ``test_mode`` free, so the pin reached
enables, -320 ps against the 937.5 ps bound            every register through the synchronizer bypass at the
                                                       core period; in the flow that bound is now the shift
                                                       period, in sign-off modes it stays one core period
tiles' flip-flops at 452 ps, spine registers at        the tree builder puts the tiles and the 63 clock gates
504 ps (means)                                         on one macro tree and balances the registers against
                                                       the gated branches; two BUFx4 in front of every tile's
                                                       clock pin bring the tiles to 504 ps
spine registers spread from 409 to 598 ps              gated and free branches are not balanced; not fixed
=====================================================  ======================================================

The run also had a fault of its own script: the search for an SRAM's
clock leaf counted any pin of a scan flop, so two code SRAMs
(``u_code_memory/g_ram[2]`` and ``g_ram[3]``) were joined to a buffered
data net (``net7603``), which left 276 endpoints unconstrained in a flat
preview. The search now counts only clock pins; the top has not been
rebuilt since.

The spread inside the spine then cost 15,687 hold buffers (19,876 with a
6 ps hold margin in the first try), mostly on scan links between gated and
free branches, and the top grew to 76,882 cells. Repair left setup at
-51.7 ps (the outlier queue's clock-gate enables, driven from
``u_sequencer/layer_abort``) and hold at -85.6 ps. The builder's
``-balance_levels`` option, tried for the spread, is obsolete in this
OpenROAD (``CTS-0132``) and changed nothing. Global routing of that
database still had overflow after 24 of its 50 extra iterations
(45 minutes) and was stopped, so the top has no detailed route, GDS or
sign-off run yet. The next run must balance the gated branches against the
free ones (own clock-gate placement or a tree built with the gated nets
listed) before hold repair, which should also remove most of the hold
buffers.

13 tile-signoff-2: second sign-off run of the tile
==================================================

The whole tile run was repeated at the commit that lets the bench's reset
checks wait at power-on, again on ``10_final``, because the ECO had not
finished (the configuration was the committed one with its files pointed
at ``10_final``). It ran in 25 minutes on seven cores with ``--record``,
which wrote ``runs/signoff.csv``. Its results are listed in the following
table.

=============  ========================================================
Result         Checks
=============  ========================================================
passed         lock, design, bench, coverage, mutants, gatesim (24 of
               24 netlist runs), size, structure, equiv, rtl,
               crossings, placement, grid, routing, drc, lvs,
               parasitics, corners, clocks, constrained, sdc,
               exceptions, power
open           slack (setup -1.1 ps at SS), electrical (slew),
               ir (VDD 18.5%, VSS 6.2%), all in ``signoff/pending``
failed         structure, gatesim and record on pending rows under which
               nothing failed any more; those rows were then removed
=============  ========================================================

The gate-level runs first stopped at fabric cycle 3 on ``irq high during
a fabric reset``: a synchronizer of the netlist takes its first clock edge
to clear from a random start, so the irq register clears one edge later
than the bench expected at power-on. The bench's reset edge counts now
start three edges back, which delays only the power-on checks, and the
netlist runs passed. The target check of the project
(``scripts/check_targets.tcl``) passed on the same layout: SLVT 17.3% of
30,123 cells, outline 78.624 x 86.4 um (1.099), utilization 62.5%, skew
32.6 ps at SS and 25.6 ps at FF. The scan shift check passed on its
netlist (section 10).

14 top-bench-3: first starts after a core reset
===============================================

The two clocks are asynchronous, so the start handshakes must work at any
ratio of their periods. ``test=requests`` now also slows the core clock to
10 ns (the shift period), resets the core alone, writes BIST_START until
it is accepted and checks that BIST ends with BIST_DONE, BIST_RESULT 0 and
the BIST_END interrupt, and then does the same with START on a layer of
one group, two strips and eight outliers, checked against the model. With
the core that slow, the fabric sees the core leave reset before the core's
half of the handshake does, so the start is seen only if its request is
held until the acknowledge. This catches the reset value of the second
stage of ``u_bist_start_ack_sync``, which section 10 had taken as
unobservable.

``signoff run --only mutants`` then caught 25 of 30 mutants over all
modules (26 needed) and 19 of 20 in control logic. Coverage stayed at
99.7% of lines and 98.5% of branches, and the twelve runs took 19.1 s of
simulation. The five survivors are listed in ``signoff/pending``. The
reasoning behind the run found no port-visible difference for them:

* The partial memory's strip index with bit 2 inverted steps through all
  16 strips in one fixed order (0, 5, 2, 7, 12 and so on), the same in
  every pass, and the first pass of each row group writes every strip
  that later passes read (``test=long`` runs 33 groups and 17 strips).
* Lane 2 of tile 7 takes its outlier seed one cycle late, together with
  lane 3's first product. The seed value is read in the right cycle, and
  the late take changes the held state only if a third strip were in
  flight, which 65-cycle groups never allow.
* Two clock-gate enables differ only while reset is asserted, and bit 74
  of the activation memory's held read word belongs to a pair that is
  always taken from the SRAM output directly.

No proof of equivalence was reached for them within the command's time.

15 tile-route-2: pins clear of the power straps
===============================================

The tile was placed and routed again from its floorplan with the fixes of
sections 9, 11 and 13, listed in the following table.

==========================================  ================================================
Fault in tile-route-1 and tile-signoff-2    Fix
==========================================  ================================================
IR drop 18.5% in the rows under the pin     spine-edge pins skip the M5 strap pairs (0.1 um
strip (M5 straps stopped 0.8 um short)      clear), so all 30 straps reach the top rows; the
                                            power grid stage fails if one stops short
160 pins over the slew limit after          slew and capacitance repaired with 10% margin at
routing                                     global route, again after timing repair
setup +9.8 ps at global route, -1.1 ps      setup repaired with a 10 ps margin at global route
after extraction
10 scan outputs without a port buffer       buffered at placement
ECO stopped twice on DRT-1231               nets of the changed cells' neighbours (1 um, same
                                            and adjacent rows) are routed again too
==========================================  ================================================

The 334 signal pins now take 375 free slots at a pitch of 0.192 um and
span 4.6 to 73.8 um of the edge. The results are listed in the following
table (SS, 8 threads).

===========================  ==============  ==========  ========================
Stage                        Setup WNS (ps)  Hold (ps)   Other
===========================  ==============  ==========  ========================
placed                       +23.2           -           26,678 cells
clock tree, repaired         +1.2            +5.9        2,432 hold buffers
global route, repaired       +2.3            +6.0        0 slew misses, 0 overflow
detailed route, RCX          -6.5            +12.5 (SS)  0 DRC markers, 37.5 min
ECO, rerouted, RCX           +17.3           +3.9 (FF)   0 DRC markers, 32.7 min
===========================  ==============  ==========  ========================

The setup margin was not reached at global route. The worst path runs from
``u_drain/drain_index[1]`` through a buffer tree of 44 loads into the
drain's bin select, launched 48 ps after its capture clock. The ECO
changed 129 cells (69 hold buffers at FF, which the flow had not seen with
one corner's parasitics, and one resized cell) and routed 1,980 nets
again, 1,848 of them for neighbours. Detailed routing then went from 4,190
violations to 0 in five iterations, without a DRT-1231 stop. The large
setup gain of the ECO comes from the rerouted nets and the new
extraction, not from repair, which found only two endpoints to work on.

The first sign-off run on this ECO stopped in its netlist reading, because
the scan-output buffers' nets carried the buffers' own names (Yosys:
``Failed to detect width for identifier \scan_out_0_port_buffer``). The
ECO now renames such nets, and was run again with the same result. Only
the output capacitance of the ten scan outputs changed in the views
(0.0549 to 0.5149 fF).

16 tile-signoff-3: sign-off run of the routed tile after its ECO
================================================================

``signoff run signoff/hayle_tile.toml --record`` ran on the tile of
section 15 (``11_eco``) in 28 minutes on six cores. Slack and electrical
now pass. The run ended SIGNOFF FAIL only because their rows were still in
``signoff/pending`` when it started ("nothing fails under the pending row:
remove the row"); the rows are removed. IR drop is the one miss left. The
main results are listed in the following table.

==========================  ============================  ==============================
Check                       Result                        tile-signoff-2
==========================  ============================  ==============================
slack                       setup +17.3 ps SS, hold       -1.1 ps, +2.8 ps
                            +3.9 ps FF
electrical                  passed                        160 pins over 320 ps
ir (VDD, VSS)               1.15%, 1.22% (0.6% allowed)   18.5%, 6.2%
clock skew, latency (SS)    28.8 ps, 230 ps               32.6 ps, 243 ps
virus power                 8.15 mW                       8.14 mW
placed cells, utilization   30,115, 62.6%                 30,123, 62.5%
gatesim, drc, lvs, equiv,   passed                        passed
rtl, mutants, bench
==========================  ============================  ==============================

The drop now rises steadily towards the spine edge rather than jumping in
the top three rows. The mean pin drop is 0.3 mV in the bottom 2 um and
3.0 mV in the top 2 um, where the worst pin sees 7.3 mV at (31.5, 85.3) um,
and 896 VDD pins are above the bound. The top M6 strap pair stands at
81.6 um, under the last M6 band, so the rows above it, which hold the
input registers, the drain and the port buffers, draw their current 4 um
along the M5 straps. The floorplan now places the bands so that the top
pair sits 1 um under the core's top edge (the lowest band moves to the
bottom edge, and the bands take 8 of 15 gaps, 35.6% of the height).

In run tile-route-3 the tile was built with that floorplan, in a build
folder of its own, through its ECO (setup +2.0 ps, hold +3.4 ps, 0 DRC
markers), and ``signoff run --only ir`` read 0.81% on VDD and 0.84% on VSS
(5.1 and 5.3 mV), with 181 VDD pins over the bound against 896. The
remaining peak is local: the pins above 82 um read at most 1.4 mV at the
tile's sides but 4.6 to 5.1 mV between x = 24 and 48 um, where the
buffers of the control group's pins sit under the middle of the edge.
That tile has not been signed off as a whole, and the top has not been
built on it.

The project's own checks passed on the same layout: SLVT 17.5% of 30,115
cells, outline 78.624 x 86.4 um (1.099), skew 28.8 ps at SS and 16.9 ps at
FF (``make check-targets-tile``), and the scan shift through all ten chains
of the ECO netlist, longest 441 flip-flops, in 505 cycles
(``make scan-shift-tile``).

17 top-cts-2: balanced clock-gate branches and clock-aware chains
=================================================================

The top's clock tree was rebuilt in trials on the placement of section 12
(the tile views of tile-route-1), and then in run top-route-2 on the views
of section 15. The tree builder puts the tiles and the clock gates on one
macro tree and delays the free register tree by ten root buffers to the
tiles' insertion delay. After the tree, the registers behind the 63 clock
gates and the tiles' flip-flops came up to 83 ps ahead of the free
registers (means at SS). The changes are listed in the following table
with the figures of the trials after repair at the tree stage (setup at SS,
hold at the worst corner).

=====================================================  ========  ============  ========  ========
Change                                                 Setup     Hold buffers  Cells     Hold
=====================================================  ========  ============  ========  ========
none (top-route-1)                                     -51.7 ps  15,687        76,882    -85.6 ps
early groups delayed in front of their clock pins      -0.9 ps   15,750        76,993    -52.6 ps
(71 groups within 17 ps of the free registers after
two rounds, 107 BUFx4)
chains keep each clock gate's flip-flops together      -10.0 ps  4,287         65,695    -2.3 ps
(112 branch changes over 36 chains)
=====================================================  ========  ============  ========  ========

Balancing alone left the hold repair unchanged: of the 3,013 worst hold
misses, 2,314 were scan links between two clock branches (1,582 between
two gated branches, 502 from a gated to the free branch), each with the
capture clock 40 to 140 ps after the launch clock. Stitching by location
alone had threaded every chain through many branches. Within a strip, a
chain now visits each clock gate's flip-flops as one group at their
centroid.

On the views of section 15 the same flow reached -62.5 ps of setup after
repair. The misses were the gating checks of the parameter skid buffer's
two clock gates, whose 130 registers spread over 240 um of the spine, so
that the gates' own tree clocked them 216 ps before the registers that
drive their enables. Gates whose registers span more than 60 um are now
split into copies by location before the tree (30 gates into 75 more
copies), which took setup after repair to -28.8 ps with 3,555 hold
buffers (65,853 cells, hold -1.5 ps).

18 top-route-2: top on the tile of section 15
=============================================

The top was built again from its scan netlist on the views of section 15,
with the changes of section 17. Its global route still overflowed, on M4
and M6 over the code memories and in the 10 um channel between the
activation and table memories, which carries the pins of three SRAMs (513
after three extra rounds in a trial, then no convergence within 19 rounds
of the full run, 40 minutes). The SRAM pairs now face 16 um channels
(the gaps on their other sides shrink from 8.6 to 2.6 um, inside the 2 um
halos), and the top's global-route adjustment on M4 to M7 is 0.10 in place
of 0.20. With both, the run listed in the following table routed globally
without overflow after 15 extra rounds (16 minutes). It ran in a build
folder of its own with the committed scripts.

=========================  ==============  ==========  ================================
Stage                      Setup WNS (ps)  Hold (ps)   Other
=========================  ==============  ==========  ================================
placed                     +20.7           -           59,255 cells, SLVT 20.0%
clock tree, repaired       -15.6           -7.1        5,338 hold buffers, 67,610 cells
global route (before       -127.9          -138.0      0 overflow; M2 53%, M4 41%, M6 34%
repair)                                                of tracks
global route, repaired     -148.0          -16.6       1,700 hold buffers, 70,510 cells
=========================  ==============  ==========  ================================

Repair on global-route parasitics took 59 minutes, most of it in hold
repair, and left setup worse than before it. The worst path is the gating
check of the parameter skid buffer's clock gate, from its own captured
data through the ingest block's ready logic and back::

    612.2  ^ u_ingest/u_param_skid/captured_data[129]$_SDFF_PN0_/CLK
    272.0 1037.8 v u_ingest/place8171/Y (BUFx12f_ASAP7_75t_SL)
    137.6 1354.3 v u_ingest/u_param_skid/wire17031/Y (BUFx16f_ASAP7_75t_SL)
    442.1 1379.6   clock network delay (propagated), gate's CLK
          -148.0   slack (VIOLATED)

Two buffered wires take 410 ps, because the skid buffer stands by the
parameter stream's pins on the west edge while the queues that its ready
logic reads sit at the east end of the spine. Three scan inputs of the
tiles also stay at -114 ps: the tile view carries a setup check on its
scan inputs, so the top times them at the core period in every mode,
across up to 300 um from the east edge. The next run needs a register
slice between the skid buffer and the queues (an RTL change), and scan
inputs that the tile view does not time in functional mode.

Detailed routing of this database was started on eight threads and
stopped unfinished: after 26 minutes its first pass had covered 60% of
the die with 10,543 violations, so a whole route of the top takes more
than an hour on eight threads.

In this run 42 clock gates were split into 87 more copies, the chains
changed clock branch 119 times, and balancing left no group early but one
group 56.6 ps late, which buffers in front of clock pins cannot correct.

19 tile-signoff-4: whole sign-off run of the tile with the top strap pair
==========================================================================

The tile of run tile-route-3 was built from the committed scripts, so its
stages were taken into the flow's build folder after its floorplan and
power grid had been written again from the committed scripts and compared
equal, byte for byte, with those of the trial. Its three timing views and
abstract were then written, one corner a session, and the top's run
top-route-3 is built on them. ``signoff run signoff/hayle_tile.toml --record`` ran on it
in 31 minutes on five cores and ended SIGNOFF OPEN, with IR drop the one
miss (listed in ``signoff/pending``). The main results are listed in the
following table.

==========================  ============================  ==============================
Check                       Result                        tile-signoff-3
==========================  ============================  ==============================
slack                       setup +2.0 ps SS, hold        +17.3 ps, +3.9 ps
                            +3.4 ps FF
ir (VDD, VSS)               0.81%, 0.84% (0.6% allowed)   1.15%, 1.22%
virus power                 8.14 mW                       8.15 mW
placed cells, utilization   30,121, 62.6%                 30,115, 62.6%
electrical, clocks, drc,    passed                        passed
lvs, equiv, rtl, gatesim,
bench, mutants
==========================  ============================  ==============================

The worst pins are g_lane[1].u_lane/place892 at (31.5, 85.3) um on VDD
(5.08 mV) and place1117 at (30.7, 85.6) um on VSS (5.29 mV), both among
the buffers of the control group's pins under the middle of the spine
edge. A fix has to spread those buffers or add straps between the pins,
and then the top has to be built again on the new views, which did not
fit in this run.

The project's own checks passed on the same layout: SLVT 17.3% of 30,121
cells, outline 78.624 x 86.4 um (1.099), skew 28.8 ps at SS and 20.5 ps at
FF, and the scan shift through all ten chains of the ECO netlist, longest
441 flip-flops, in 505 cycles.

20 top-bench-4: register slice on the parameter records
=======================================================

A register slice (``hayle_register_slice``, registered valid, data and
ready, emptied by a flush) now stands between the parameter skid buffer
and the record queues, so the ready loop of section 18 takes one cycle
each way across the spine. ``signoff run --only design,bench,coverage,mutants``
passed the design and bench checks with the workload unchanged at 63,044
weights per thousand cycles. The slice adds one cycle to ingest latency.

The mutation check caught 26 of 30 mutants over all modules and 19 of 20
in control logic. The new module moved the draw by one place. Mutant 13
(the code skid buffer's entry clock gate enabled during reset, survivor 12
in run top-bench-3) was proved this time to change no output, and was
replaced. The survivors are the partial-memory strip address, the outlier
seed compare of u_tile_7 lane 2, the scale-buffer clock gate's reset term
and bit 74 of the activation memory's held read data, as in section 14,
and the room_pop term of the code skid buffer among the control mutants.
No test was added for them in this run.

21 tile-ir-1: decaps under the control pins
===========================================

The drop of section 19 comes from current density, not from a gap in the
grid. All 15 M5 strap pairs run to the top row at the same 5.4 um pitch,
and every rail has its via stack at every strap. In the top six rows
between x = 28 and 44 um, 427 cells draw 352 uW, 13.6 uW/um2 against the
tile's mean of 1.21. About 320 uW of it is in some 60 BUFx5 to BUFx10
buffers with fanouts of 15 to 45, which timing-driven placement inserted
for the broadcast trees of the control group and packed under their pins.
An estimate with ``analyze_power_grid`` at the same 60 feed points, which
read 5.10 / 5.40 mV where sign-off read 5.08 / 5.29 mV, left 1.59 mV with
the M1 and M2 rails set to zero resistance and 3.4 to 5.0 mV with any other
part set to zero, so most of the drop is along the rails between straps.

The floorplan now places locked DECAPx10 cells in the middle 2.4 um of each
gap between M5 strap pairs, in the top 12 rows, from 10.8 um left of the
first control pin to 10.8 um right of the last (137 cells). The buffer
trees then spread out and stay within 1.4 um of a strap pair. A partial
placement blockage did not serve, because legalization treats it as a full
one and empties the stretch. Variants were compared with the same estimate
on the placed tile, as listed in the following table.

=============================================  ================
Variant (placed tile, estimate)                VDD / VSS (mV)
=============================================  ================
without decaps                                 5.43 / 5.79
decap in every other slot, 8 rows              4.30 / 3.90
decap in every other slot, 12 rows             3.64 / 4.00
middle of each strap gap, 16 rows              3.55 / 3.80
middle of each strap gap, 12 rows (chosen)     3.55 / 3.49
=============================================  ================

A trial tile with the change was built in a folder of its own from the
floorplan to ``10_final``: 0 detailed-route violations, setup -2.6 ps and
hold +11.4 ps in the flow's report (the committed tile read -18.0 ps and
+11.7 ps at the same stage, before its ECO). ``signoff run --only ir`` on
it read the results in the following table, with 8.19 mW of virus power.

=====  =============================  =================================
Net    tile-signoff-4 (11_eco)        trial (10_final)
=====  =============================  =================================
VDD    5.08 mV, 0.81%                 3.41 mV, 0.54%
VSS    5.29 mV, 0.84%                 3.31 mV, 0.53%
=====  =============================  =================================

The trial's ECO, a whole sign-off run and the views were not run, so the
tile of section 19 stays the built and signed-off one. The floorplan
check, the flow check and ``signoff run --early`` passed on the trial's
placed tile. The decaps' leakage was not measured.

22 top-route-3: top on the tile of section 19, with the register slice
=======================================================================

The top was built by ``make top`` on the views of section 19, with the
register slice of section 20 and the scan inputs at 10% of the core period
outside shift mode. It was stopped during the repair of its global-route
stage, so it has no saved global route, and detailed routing did not
start. The results are listed in the following table.

=========================  ==============  ==========  ===================================
Stage                      Setup WNS (ps)  Hold (ps)   Other
=========================  ==============  ==========  ===================================
placed                     +20.9           -           59,844 cells
clock tree, repaired       -13.4           -1.4        TNS -73.6 ps
global route, 50 rounds    -297.9          -116.4      13 overflow (M4 1, M7 12), 66 min
(before repair)
global route, 3 rounds     -83.6           -           141 overflow, separate session
(before repair)
=========================  ==============  ==========  ===================================

The router ran all 50 extra rounds and left 13 overflow, where the run of
section 18 converged after 15. The rounds slowed from under one minute to
five. After three rounds, 79 of the 141 overflowing gcells had no
horizontal capacity at all: they lie over the code memories, where the
SRAMs block M2 and M4, on the rows of the spine's M6 strap pairs
(0.672 um, wider than a 0.57 um gcell). A trial with the M6 straps of each
pair 2.7 um apart, built from the power grid on in a folder of its own, gave
the same placement and clock tree and ended its 50 rounds with no
horizontal overflow but the same 12 on M7 (setup -293.5 ps, hold -40.1 ps
before repair). The M7 strap pairs (1.632 um) leave zero-capacity columns
over the tiles in the same way, and M7 is the top's only vertical layer
there. Splitting the M7 pairs is the next change to try; the M6 change was
not committed.

The worst setup paths after three rounds are gating checks of clock gates
in the ingest queues, the scale buffer and the activation memory, all
reached by the synchronized core reset through the ``~rst_n`` term of
their enables::

    556.3  ^ u_core_reset/retime_second_n$_DFF_P_/CLK
    697.6  v u_core_reset/_5_/Y (AO21x2, fanout 16)
   1151.9  v place7830/Y (BUFx6f, fanout 79), six buffers in all
   1286.5  ^ u_ingest/u_table_queue/g_entry[1].u_gate/u_icg/ENA
   1270.1    gate's CLK, 350.1 ps of clock latency
            -83.6   slack (VIOLATED)

The reset tree spans the spine in six buffers (about 450 ps), and the clock
gates are clocked about 200 ps before the registers, so the gating check
has about half a period for it. This calls for a retimed copy of the core
reset per region of the spine (an RTL change), and RTL freeze is therefore
not declared. The parameter skid buffer's loop of section 18 and the tile
scan inputs are no longer among the failing paths.

23 Not run
==========

The top has no detailed route, GDS, extraction, sign-off run, power virus
or IR run, flat timing, scan shift or target check on a final netlist, so
skew across the hierarchy is not measured. Flat timing across the
hierarchy (``scripts/flat_timing.tcl``) needs both levels' sign-off runs
and has not run. BIST on the final netlist is covered at the tile level
only, where the netlist runs of the bench include the BIST requests. The
tile with the decaps of section 21 has not had its ECO, views or a whole
sign-off run, and the top has not been built on it. RTL freeze has not
been declared.
