.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their cover
.. ============================================================================

=============================
Hayle-GEMM design review
=============================

1 Scope and method
==================

The plan of the block was reviewed from the requirements and the plan
alone. Each finding was shown with a concrete case worked step by step
through the plan: area and pin counts against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the
design's own hazards in ordinary operation, at limits, on errors and across
resets. Rows R1 to R10 come from that review of the plan. Rows S1 to S4
come from a second pass over the plan against the reset, abort and
AHB-Lite rules. Rows D1 to D6 were found while the sizes and margins of the
specification were derived, and row D7 in RTL simulation at the ports.
Nothing was run for any finding of the plan. Every test
named below is a testbench run, given by its plusargs, or a check of the
netlist or layout. The testbench runs are in the bench and pass on the RTL
at the commit that adds them (run ``rtl-bench-1`` in the run records). The
tests of rows D2, D3 and D7 fail on the RTL before their fix and pass
after it (run ``rtl-bench-2``).

The review recomputed the following budgets and found no fault in them:
tile area (about 4,190 scan flip-flops in 3,200 um2), tile pins (about 400
against about 1,500 M5 tracks), west-edge pins (525 against 2,683 M4
tracks), the SRAM read paths (about 290 of 909 ps), the bin loop (about
520 ps in RVT), spine distribution (about 300 um in 300 ps), tile scan
chains (10 of at most 450), the partial-memory accesses and the 40-bit sum.
All of these are estimates.

2 Findings
==========

The findings are listed in the following table. A fix marked open is not
yet in the interface specification or the RTL.

+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| Row  | Failing case                                   | Severity | Fix or reason for none                     | Test or run                    |
+======+================================================+==========+============================================+================================+
| R1   | Outlier weights shared the table memory's      | high     | Outlier weights reach the lanes over a     | ``test=short`` and             |
|      | spare cycle and the table bus. At K = 1,024    |          | 64-bit bus of their own, and ingest keeps  | ``test=short``,                |
|      | with eight outliers a strip needs 256 table    |          | a queue per record type.                   | eight outliers, figure at      |
|      | writes and 16 outlier beats in 264 free        |          |                                            | 63,000 or more                 |
|      | cycles. It stalls 8 cycles a strip (62,060     |          |                                            |                                |
|      | weights per 1,000 cycles), and K = 128 gives   |          |                                            |                                |
|      | 51,200.                                        |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R2   | With one group per strip pass (K = 128, or the | high     | The sum is double-buffered. It seeds the   | ``test=short`` and             |
|      | last pass at K = 4,224) the next strip's       |          | last pass only, and zero seeds the others. | ``test=long``,                 |
|      | outlier sum replaced this strip's before it    |          |                                            | eight outliers, results        |
|      | seeded the accumulator. Passes before the last |          |                                            | against the model              |
|      | seeded a stale sum.                            |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R3   | A reset of one domain left the other half of   | high     | Each reset is synchronized into the other  | ``test=reset_alone``           |
|      | each handshake set. A core reset after an odd  |          | domain. The end handshakes clear while     |                                |
|      | number of starts gave a phantom start with old |          | either reset is asserted, and the start    |                                |
|      | configuration, and a fabric reset raised DONE  |          | handshakes while the core reset is (row    |                                |
|      | while a layer ran.                             |          | D2). The core shows as in reset, the layer |                                |
|      |                                                |          | ends as aborted and START is refused.      |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R4   | Ready and valid were plain flip-flops with a   | high     | The synchronizers assert asynchronously    | ``test=reset_alone`` (no beat  |
|      | synchronous reset, so up to three beats were   |          | and gate the stream handshakes, and        | accepted once the logic is in  |
|      | accepted after the reset pin fell and then     |          | ``hreadyout`` waits until the fabric logic | reset), ``test=reset_alone``   |
|      | dropped. An AHB-Lite write in the first cycle  |          | has left reset.                            |                                |
|      | after a fabric reset got OKAY and was lost.    |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R5   | The parameter order could deadlock. At K = 128 | medium   | The table ring is handed over group by     | ``test=short``,                |
|      | an outlier record behind a full shadow held    |          | group. The order is fixed as a strip's     | ``test=short``,                |
|      | back the tables that would free it. At K =     |          | outlier weights, then its tables and       | ``test=long``,                 |
|      | 4,096 tables sent before outlier weights       |          | scales, and an out-of-turn record sets     | ``test=requests``              |
|      | blocked the next strip's weights.              |          | ORDER_ERROR.                               |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R6   | Seven of every eight activation pairs reached  | medium   | The activation SRAM is read every second   | Assertion from each activation |
|      | the bins 6 to 12 cycles after their SRAM read, |          | cycle and each read serves two pairs, so   | read to the bin update, in     |
|      | against the limit of five.                     |          | every pair arrives four or five cycles     | every run                      |
|      |                                                |          | after its read.                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R7   | Memory BIST could start while a layer ran,     | medium   | BIST starts only while the engine is idle  | ``test=requests`` on RTL and on|
|      | taking the SRAM multiplexers under live        |          | and holds both input streams not ready. A  | the final netlist              |
|      | streams, and a start during BIST ran a layer   |          | start during BIST is refused, and SRAM     |                                |
|      | on BIST patterns.                              |          | contents are undefined after BIST.         |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R8   | A configuration write right after START could  | medium   | Configuration writes are refused from      | ``test=requests``              |
|      | land in the core's capture window and mix bits |          | START until the core acknowledges capture, |                                |
|      | of two values of K (33 groups from 32 and 1).  |          | and a START while busy is refused.         |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R9   | The IR split was not measured as split. The    | medium   | M7 straps over the tiles at 20 um or less, | IR check of ``signoff run`` at |
|      | tile run, fed along whole M6 pins, missed the  |          | the tile fed only at their crossings, and  | tile and top, with run records |
|      | drop along its M6 straps between the top's M7  |          | tile power at the top taken from the top's | that state the feed points     |
|      | vias (about 0.5% with M7 every 40 um). The top |          | virus run.                                 |                                |
|      | could take tile power from another workload.   |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| R10  | A taller tile took the die to 320 um, an even  | low      | The die height stays an odd multiple of 40 | Floorplan check in CI          |
|      | multiple of 40 um, which puts the mirrored     |          | um.                                        |                                |
|      | north row under bumps of the opposite net.     |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S1   | An AHB-Lite address phase completed while the  | high     | An address phase with ``hready`` high is   | ``test=reset_alone``,          |
|      | fabric logic was still in reset, with          |          | captured during reset and served once      | ``hready`` driven by another   |
|      | ``hready`` high because another slave ended    |          | reset ends (interface, section 5.2).       | slave                          |
|      | its data phase. The transfer was lost while    |          |                                            |                                |
|      | the master saw OKAY.                           |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S2   | After a fabric reset aborted a layer, the code | high     | Each unfinished input packet is drained    | ``test=reset_alone`` in        |
|      | source still held the rest of the old packet,  |          | through ``tlast``, a waiting result beat   | mid-layer with result          |
|      | and the next layer would take it. Clearing a   |          | is held until accepted, the result packet  | back-pressure                  |
|      | waiting result beat would break the framing of |          | is closed with ``tlast``, and START is     |                                |
|      | the result stream.                             |          | refused until then (interface, section     |                                |
|      |                                                |          | 6.3).                                      |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S3   | The synchronizers asserted asynchronously      | high     | Two retiming flip-flops follow each        | Crossing check of the netlist  |
|      | straight onto stream ready and valid, which    |          | synchronizer and drive both the logic and  | (the raw reset reaches only    |
|      | could change inside a running neighbour's      |          | the port gating, so ports change on a      | synchronizer chains),          |
|      | setup window.                                  |          | clock edge (interface, section 6.1).       | ``test=reset_alone``           |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| S4   | At K = 4,224 (passes of 16, 16 and 1 groups)   | high     | Eight next-pass activation beats follow    | ``test=long``,                 |
|      | the next row group's 128 activation beats had  |          | the tables of each group (57 beats per 65  | eight outliers, 17 strips over |
|      | no place in the parameter order during the     |          | cycles in a one-group pass with outliers), | a row-group boundary           |
|      | one-group last pass. Binning stalled below     |          | and the top queues one strip's 16 outlier  |                                |
|      | 63,000.                                        |          | records (interface, section 3.4).          |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| D1   | K = 4,224 over 17 strips with inputs always    | high     | Activation beats for a half wait in the    | ``test=long`` and              |
|      | valid. The first eight beats of pass 4 follow  |          | activation queue until the last read of    | ``test=workload`` with inputs  |
|      | the tables of the first group of pass 3.       |          | the pass that uses it, and                 | always valid, results against  |
|      | Ingest runs up to eight groups ahead, so they  |          | ``s_param_tready`` falls if the queue      | the model                      |
|      | can arrive while pass 2 still bins strips 8 to |          | fills. Binning does not stall, because the |                                |
|      | 15 from the same words of half 0, and          |          | ring holds the next groups' tables         |                                |
|      | overwrite channels 4,096 to 4,223 before they  |          | (specification, section 2.2).              |                                |
|      | are read.                                      |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| D2   | ``fabric_rst_n`` falls one fabric cycle before | medium   | Fixed. The start exchanges are cleared by  | ``test=reset_sweep``, fabric   |
|      | the data phase of a START ends. The fabric     |          | the core reset alone, so an accepted START | reset swept across the START   |
|      | logic is not yet in reset, so START gets OKAY  |          | reaches the core through a fabric reset,   | and BIST_START writes, then a  |
|      | and sets its request, but the core's copy of   |          | and the core aborts its layer with both    | layer with fresh packets       |
|      | the reset has already cleared its half of the  |          | packets drained. The configuration stays   | against the model              |
|      | handshake. The layer never starts and is never |          | still until the exchange ends (interface,  |                                |
|      | aborted, its packets stay at the inputs, and   |          | sections 6.2 and 6.3). BIST_START alike.   |                                |
|      | the next START takes them as its own.          |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| D3   | The address phase of an unaligned access       | medium   | Fixed. An ERROR whose first cycle was      | ``test=ahb``, errors swept     |
|      | completes at the edge at which the fabric      |          | driven finishes its second in reset, and a | across the reset edge, two-    |
|      | logic enters reset. Its data phase falls in    |          | CTRL write whose wait state ends in reset  | cycle ERROR monitor in every   |
|      | reset, where ``hreadyout`` is forced high, so  |          | gets the ERROR response (interface,        | run                            |
|      | the master sees a one-cycle or missing ERROR   |          | section 5.2).                              |                                |
|      | instead of the two-cycle response. A START in  |          |                                            |                                |
|      | the same place ends with OKAY and no effect.   |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| D4   | K = 4,096, short layer, two strips (16         | low      | None in the design. The bar applies to the | ``test=workload``,             |
|      | blocks). The 305 parameter beats before the    |          | workload, whose first group must start     | ``test=short``                 |
|      | first group start binning about 310 cycles     |          | within 264 cycles (specification, section  |                                |
|      | after the first code beat, while the window    |          | 5). A run at K = 4,096 measures from the   |                                |
|      | hides 264. The figure is 62,326 and stays      |          | first beat of the third code block, the    |                                |
|      | below 63,000 in any run under 20,000 cycles,   |          | first paced by binning.                    |                                |
|      | although nothing stalls.                       |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| D5   | The top holds about 9,000 flip-flops by        | medium   | Fixed. The first synthesis counted 14,620  | Scan check in CI, scan shift   |
|      | estimate (outlier queue 2,048, result buffer   |          | top flip-flops, so the top has 36 chains   | simulation through every chain |
|      | 1,280, spine taps about 1,900, SRAM read holds |          | of at most 450 (interface, section 2).     |                                |
|      | 896, stream buffers about 900, scale buffer    |          |                                            |                                |
|      | 768). Its 16 chains hold 7,200 at 450 and      |          |                                            |                                |
|      | 8,000 at the limit of 500, so each would carry |          |                                            |                                |
|      | about 560.                                     |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| D6   | The first retiming flip-flop after a           | low      | Fixed. The interface, section 6.1, states  | ``test=reset_alone``           |
|      | synchronizer samples an asynchronous           |          | the second or third edge, and that a beat  |                                |
|      | assertion. When the pin falls inside its setup |          | taken before reset is cleared with the     |                                |
|      | window, the logic and ports enter reset at the |          | rest of the state.                         |                                |
|      | third edge after the pin falls, not the        |          |                                            |                                |
|      | second. Beats at the edges before that are     |          |                                            |                                |
|      | accepted and then cleared.                     |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
| D7   | A core reset falls while the end event of a    | high     | Fixed. The outcomes that cross to the      | ``test=reset_alone`` and       |
|      | layer that ended normally crosses to the       |          | fabric have no reset, so they stay as      | ``test=requests``, core reset  |
|      | fabric. The outcome register is reset to       |          | launched. A run cut by the core reset is   | swept across the layer and     |
|      | aborted under the request, so STATUS reads     |          | reported by the fabric's own view of that  | BIST end, STATUS read every    |
|      | LAYER_ABORTED without CORE_RESET, or both      |          | reset (interface, section 6.2).            | fabric cycle                   |
|      | outcomes, or neither, when the fabric samples  |          |                                            |                                |
|      | it as it changes. The BIST outcome alike.      |          |                                            |                                |
+------+------------------------------------------------+----------+--------------------------------------------+--------------------------------+
