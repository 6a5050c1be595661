===============================
pusch_drm: integration notes
===============================

``pusch_drm`` is a hard block on ASAP7 with two clocks, ``core_clk`` at 1.2 GHz or 1.1 GHz by grade and ``fab_clk`` at
400 MHz, an LLR input on its west edge, the decoder output on its east edge, and an AHB-Lite slave with status and scan
on its south edge. The processor carries six instances of it, one per PUSCH pipeline. What the block does at its ports
and registers is in the interface description, and the reasons are in the specification.

These notes describe release 2.0, one layout for two grades. It is built at 833 ps and signed off twice, against the
limits of the 1.2 GHz grade (``core_clk`` at 833 ps) and against the unchanged limits of the 1.1 GHz grade (``core_clk``
at 909 ps), so a faster processor and the existing one take the same views. Release 2.0 keeps release 1.1's outline,
pins and pin order, and it does what release 1.1 does. The CB_LONG event, which ECO 1 added to release 1.0's layout, is
now part of the sources (specification, section The 1.2 GHz grade). Section Ports against release 1.1 lists every
difference that a parent can see.

The figures below were read from the working build of the head at 833 ps, which we call run grade-04 here (final DEF
sha256 e5e49a14). They come from the views that ``make handoff`` wrote in ``build/flow/final``, the flow's final report,
the project's own reports of the same layout (``make reports``), a few timing sessions of our own on it, and the whole
sign-off of both grades on it. The static drop and the power are in no view and come from those sign-off runs. The
release run release-2.0 rebuilt the same final DEF from a clean checkout of commit c0e8a16, and its sign-off of both
grades read the same slack, drop and power.

Views
=====

``make handoff`` writes every view below but the clock report into ``build/flow/final``, building the final database
first where it is missing. Each view also has a target of its own (``make gds``, ``lef``, ``lib``, ``netlist``,
``spef``, ``sdc``). ``make clock-report`` writes the clock report into ``build/reports/clock.txt``, and ``make reports``
writes it together with the project's other reports of the same layout. ``make signoff`` rebuilds the layout from the
RTL and then runs the sign-off of both grades, the grade's own testbench, the project's reports and the LEF comparison.
Releases 1.0 and 1.1 are rebuilt from their landing commit ac73a43 with that commit's own rules.

.. table:: Delivered views of release 2.0

   ==================  ==============================  =====================================================
   view                file                            contents
   ==================  ==============================  =====================================================
   GDS                 ``pusch_drm.gds``               final layout, with the bank and FIFO macros as empty
                                                       cells because the kit's ``fakeram_256x128`` and
                                                       ``fakeregfile_128x64`` have no layout
   LEF abstract        ``pusch_drm.lef``               outline, signal pins, ``core_clk`` and ``fab_clk`` as
                                                       clock pins (``USE CLOCK``), the M9 supply straps, and
                                                       M1 to M9 blocked over the whole outline
   Liberty             ``pusch_drm.slow.lib``,         one view per corner, ``slow`` (SS) and ``fast`` (FF),
                       ``pusch_drm.fast.lib``          each written in a session of its own from the
                                                       functional constraints, with their derates in every
                                                       arc and a margin of 1.5 ps on every setup and hold
                                                       check
   netlist             ``pusch_drm.v``                 Verilog of the final layout, scan chains and clock
                                                       tree included, without the physical-only cells
   SPEF                ``pusch_drm.slow.spef``,        parasitics of the final layout, one file per corner
                       ``pusch_drm.fast.spef``         (the kit has one set of extraction rules, so the two
                                                       are equal)
   SDC, 1.2 GHz        ``pusch_drm.func.sdc``          ``func`` with ``core_clk`` at 833 ps
   SDC, 1.1 GHz        ``pusch_drm.func_1100mhz.sdc``  ``func`` with ``core_clk`` at 909 ps
   SDC, both grades    ``pusch_drm.shift.sdc``         ``shift``, both clocks at 10 ns
   clock trunk report  ``clock.txt`` in                insertion delay, skew and trunk wire by layer for
                       ``build/reports``               both clocks
   ==================  ==============================  =====================================================

Every SDC view holds its mode at SS with aging and OCV, with port delays as numbers from the clock ports (section Port
timing). The two functional SDC differ only in the period, the half-period budgets of ``core_rst_n``, ``scan_en`` and
the ``core_clk`` scan ports, and the ``set_max_delay`` of the crossings, which is one core period. The Liberty views
carry no port budget and serve both grades. Their ``minimum_period`` of ``core_clk`` is 805.5 ps at SS and 503.8 ps at
FF, below both periods.

``make final-report`` writes the final report of the layout (``build/flow/reports/final/figures.txt``) and prints the
trunk wire of both clocks on M6 and M7 from the final DEF. Times are in ps and loads in fF in the SDC and Liberty views,
and in ns and pF in the SPEF.

Outline and pins
================

The outline is release 1.1's and stays frozen. The die is 279.18 x 141.75 um, around a core of 274.86 x 137.43 um with
2.16 um on each side for the pins and the power grid. The bank row fills the north part of the core, so the north edge
has no pins.

``make lef-compare`` reads release 1.1's abstract, which ``make release11-lef`` rebuilds from commit ac73a43, and
compares the outline and every pin with the abstract of release 2.0. On grade-04 it passed (SIZE 279.18 BY 141.75, 402
pins, 428 pin shapes), and the two files are the same byte for byte (sha256 f0751361). A parent that holds release 1.1
therefore takes release 2.0 into the same slot with the same pin access and grid connection.

.. table:: Pins (x and y from the southwest corner of the die)

   ========================================  ======  =====  ==========================================
   pins                                      edge    layer  place
   ========================================  ======  =====  ==========================================
   ``core_clk``, ``core_rst_n``              south   M5     x = 2.0 and 2.5 um, at the southwest corner
   ``scan_en``, ``scan_in``, ``scan_out``    south   M5     x = 6.2 to 19.0 um
   ``fab_clk``, ``fab_rst_n``                south   M5     x = 67.8 and 68.3 um
   ``ahb_*``, ``sts_*``                      south   M5     x = 70.0 to 103.2 um
   ``llr_in_*``                              west    M4     y = 43.3 to 98.5 um, centred on the core
   ``llr_out_*``                             east    M4     y = 4.3 to 53.4 um, below the bank row
   ========================================  ======  =====  ==========================================

Each pin is a 0.024 um wide shape that reaches 0.084 um into the die from its edge, on a track of the block. The block
must therefore be placed on the parent's track grid (``place_macro`` snaps it there). In a trial parent with release
1.0's abstract, which is the same file, the router reached pins on all three edges without a violation at x = 25.008 um,
but found no access to the M5 pins at x = 25.000 um. Signals use M1 to M7 inside the block, and the abstract blocks M1
to M9 over the whole outline, so the parent routes no signal over the block.

Clocks
======

``core_clk`` enters at the southwest corner, where the processor's spine ends, and ``fab_clk`` enters on the south edge
beside the AHB-Lite pins. The two clocks are asynchronous, and every crossing between them is inside the block.
``core_clk`` runs at 833 ps in the 1.2 GHz grade and at 909 ps in the 1.1 GHz grade, and both clocks run at 10 ns in the
``shift`` mode. The tree is built once, at 833 ps, and the figures below hold for both grades.

The ``core_clk`` tree is a trunk of placed buffers on M6 along the south strip, M7 branches in every slice channel and
in the gather region, and 36 taps with the tree builder's leaf level below them (37 in release 1.1). The banks' clock
pins hang on the register tree.

.. table:: Clock trees at SS with aging and OCV, grade-04

   ===============================================  ==============  ==============  ============
   figure                                           ``core_clk``    ``fab_clk``     source
   ===============================================  ==============  ==============  ============
   register and macro clock pins                    11,113          1,033           clock report
   insertion delay (latest arrival), limit 350 ps   332.6 ps        137.0 ps        clock report
   skew (spread of the arrivals), limit 80 ps       60.3 ps         3.5 ps          clock report
   latency skew of the final report                 76.4 ps         27.1 ps         final report
   timer's setup skew (``report_clock_skew``)       98.0 ps         92.0 ps         clock report
   mean arrival at the registers, SS                284.4 ps        123.0 ps        SDC header
   reference register of the SDC views, SS          259.1 to        111.2 to        SDC header
                                                    309.7 ps        134.9 ps
   the same register at FF                          176.4 to        76.4 to         view check
                                                    203.3 ps        88.7 ps
   trunk wire on M6 and M7, limit 90%               92.6%           95.9%           clock report
   ===============================================  ==============  ==============  ============

The insertion delay is the latest arrival of the rising edge at a register or macro clock pin, and the skew is the
latest minus the earliest of those arrivals, all taken late at SS with the aging and OCV derates. That spread is the
figure held to 80 ps. The timer's own figures answer other questions and come out larger. The final report's latency
skew sets the latest late arrival against the earliest early one, and ``report_clock_skew`` works on launch and capture
pairs, adds the setup uncertainty and takes back the common path. The mean arrival, which takes each register midway
between its early and late arrival, is the one that the SDC views name in their header.

Against release 1.1 the insertion grew from 321.4 to 332.6 ps and the ``core_clk`` spread from 32.9 to 60.3 ps. The
latest ``core_clk`` pin is the clock of the lower FIFO macro (``u_llr_in_fifo.u_ram_low``), and the earliest is a
bank's, 272.3 ps. In the final report, which sets early against late arrivals, the macros' clock pins see the edge from
230.2 ps (earliest early arrival) to 332.6 ps (latest late arrival).

.. table:: Trunk wire by layer (um), clock nets above the leaf nets, grade-04

   ============  =====  =====  =====  =====  ======  ======  ======
   clock         M2     M3     M4     M5     M6      M7      total
   ============  =====  =====  =====  =====  ======  ======  ======
   ``core_clk``  82.3   101.7  55.9   63.5   2083.2  1694.3  4081.1
   ``fab_clk``   6.5    6.2    3.1    6.0    242.9   267.6   532.2
   ============  =====  =====  =====  =====  ======  ======  ======

The port budgets below count from the mean arrival at the block's registers, not from the clock pin. The parent must
therefore balance its own clock tree against the block's insertion, so that its registers that exchange data with the
block see the edge when the block's registers do, about 284 ps after the edge at ``core_clk`` at SS and about 190 ps at
FF. The Liberty views give the tree as clock tree paths from the clock pin, 223.0 ps early to 323.2 ps late for
``core_clk`` at SS with an ideal edge at the pin (235.8 to 312.0 ps in release 1.1).

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and synchronous to their own clocks at the pins, timed like data with
half a period outside the block. The parent drives each from a register of its own clock. Either reset must be held low
for at least 16 ``fab_clk`` cycles (40 ns), which is 48 ``core_clk`` cycles at 1.2 GHz and 44 at 1.1 GHz. At power-up
both are applied. The grade's testbench holds the resets for exactly these counts at 833 and 909 ps, which is 20 and 4
ps short of 40 ns (specification, section Minimum length).

A core reset clears the core, empties the input FIFO and the descriptor queue, and sets FLUSHED in EVENTS. It then
writes zero into both bank sets for 256 ``core_clk`` cycles, 213 ns at 833 ps and 233 ns at 909 ps, with
``llr_in_ready`` and ``llr_out_valid`` low and pushes refused. ``llr_in_ready`` is high again in the 257th cycle after
the first edge that samples the reset pin high. After that the block discards input beats until the next beat with
``llr_in_first``.

A fabric reset clears the AHB-Lite slave and its registers, except FLUSHED. It keeps the descriptor queue and everything
in the core, so the LLR ports run on through it. An AHB-Lite access addressed during the reset, or in the first cycle
after it, waits with ``ahb_hreadyout`` low and is executed once the reset has ended.

CB_LONG (EVENTS bit 6) and its enable (IRQ_ENABLE bit 6) read 0 after power-up, are cleared by a fabric reset and are
kept through a core reset, like every other event but FLUSHED. A core reset clears the core's record that the last
codeblock was complete, so the beats that it discards after the reset raise no CB_LONG, even for a codeblock that was
complete before the reset began.

Power
=====

The block's supply pins are the vertical M9 straps of its grid, 14 for VDD and 14 for VSS, each 1.6 um wide on a 20 um
pitch with the VSS strap 2 um west of its VDD strap, from y = 2.151 um to 139.599 um. M9 is blocked over the block in
the abstract, and Pad is free, so the parent joins the straps from its own Pad straps with V9 cuts (a macro grid with
``add_pdn_connect -layers {M9 Pad}``). In a trial parent with release 1.0's abstract and Pad straps of 2 um on a 12 um
pitch, the grid generator placed 322 V9 arrays onto the block's straps.

The static drop limit of 3% per rail is shared between the levels, since their drops add. The sign-off of each grade fed
every M9 strap as an ideal supply over its whole length and read the block's drop at 0.7 V with the workload's power at
that grade's clock, with 3.82 mW per bank and 1.64 mW per FIFO macro at 1.2 GHz and 3.5 and 1.5 mW at 1.1 GHz. The
parent's share is the rest, so it depends on the grade and shrinks at 1.2 GHz.

.. table:: The parent's share of the static drop, for each instance

   =======  ====  ====================================  =======================
   grade    rail  block                                 parent's share at 0.7 V
   =======  ====  ====================================  =======================
   1.2 GHz  VDD   2.02% (14.2 mV), grade-04 sign-off    0.98% (6.8 mV)
   1.2 GHz  VSS   2.29% (16.0 mV), grade-04 sign-off    0.71% (5.0 mV)
   1.1 GHz  VDD   1.86% (13.0 mV), grade-04 sign-off    1.14% (8.0 mV)
   1.1 GHz  VSS   2.10% (14.7 mV), grade-04 sign-off    0.90% (6.3 mV)
   =======  ====  ====================================  =======================

The worst point of both rails lies at the lower FIFO macro on the west edge (``u_llr_in_fifo.u_ram_low``, at 16.4 um
from the west edge of the die and 87.5 to 87.8 um from its south edge), as in release 1.1. The drop map of run grade-04
(``scripts/drop_map.py``) shows that tile alone above 11.2 mV on VSS, and the grid is release 1.1's. Release 1.1 left the parent 0.90% on VSS (release 1.1's drop was 2.10%), and a
parent built to that split comes to 3.19% with release 2.0 at 1.2 GHz. A parent that runs release 2.0 at 1.2 GHz must
therefore keep its own drop within 0.71% on VSS and 0.98% on VDD.

At 1.1 GHz release 2.0 drops as much as release 1.1 did (1.86% and 2.10%), so a parent built to release 1.1's split
still fits that grade, and the 1.2 GHz split covers both grades.

The parent's drop is measured from its bumps to every point of each instance's M9 straps, with all six instances drawing
at once. The sign-off of the 1.2 GHz grade read 102.3 mW for the workload at 833 ps on grade-04 (at TT, 74.2 mW of it in
the macros), about 146 mA for each instance at 0.7 V and 0.88 A for six, against 93.9 mW for release 1.1 at 909 ps and 93.94 mW for release 2.0 at 909 ps (the sign-off of the 1.1 GHz grade
on grade-04). The
drop along the block's own straps between the parent's feed points counts into the parent's share, because the block was
judged with the whole strap held at the supply. The block's figures are estimates, since the SRAM powers are the stated
ones and not the macros' own.

Port timing
===========

Each budget is the part of the clock period that lies outside the block, for both directions of its ports, as the
constraints apply it with a BUFx4 driver and a load of 8 fF at each port. The LLR budgets are absolute and stay at 365
and 455 ps in both grades, so at 833 ps the block keeps 468 and 378 ps of the period for itself.

.. table:: Port budgets

   ===============================  ============  =================  =================  ============
   ports                            clock         ``func``, 1.2 GHz  ``func``, 1.1 GHz  ``shift``
   ===============================  ============  =================  =================  ============
   ``llr_in_*``                     ``core_clk``  365 ps of 833 ps   365 ps of 909 ps   25% of 10 ns
   ``llr_out_*``                    ``core_clk``  455 ps of 833 ps   455 ps of 909 ps   25% of 10 ns
   ``ahb_*``, ``sts_*``             ``fab_clk``   1.25 ns of 2.5 ns  1.25 ns of 2.5 ns  25% of 10 ns
   ``core_rst_n``                   ``core_clk``  50%                50%                50%
   ``scan_en``                      ``core_clk``  50%                50%                25%
   ``scan_in``, ``scan_out`` 0-13   ``core_clk``  50%                50%                25%
   ``fab_rst_n``                    ``fab_clk``   50%                50%                50%
   ``scan_in``, ``scan_out`` 14-15  ``fab_clk``   50%                50%                25%
   ===============================  ============  =================  =================  ============

The constraints count each budget from a register near the mean arrival, which the parent cannot name. The SDC views
therefore give every port delay as a number from the clock port, resolved against the final tree at SS with aging and
OCV. An input delay adds that register's late arrival to its ``-max`` value and its early arrival to its ``-min`` value,
so it times exactly as the constraints do. An output delay subtracts them the other way round and gives up the
common-path credit that the register had, so the written outputs are stricter than the constraints by about the spread
of that register's arrivals (50.6 ps on ``core_clk`` at SS). Both functional SDC views were resolved on the same tree
against the same register (``u_slice3.add_set_q`` for ``core_clk``, ``u_event_sync.done_count_last[8]`` for
``fab_clk``), so their LLR and AHB-Lite delays are equal.

.. table:: Port delays resolved at SS with aging and OCV, grade-04, both grades

   ============  ==================  ==============  ========  ==============  ========
   clock         reference register  input -max      input     output -max     output
                 early, late                          -min                      -min
   ============  ==================  ==============  ========  ==============  ========
   ``core_clk``  259.1, 309.7 ps     budget + 309.7  259.1     budget - 259.1  -309.7
   ``fab_clk``   111.2, 134.9 ps     budget + 134.9  111.2     budget - 111.2  -134.9
   ============  ==================  ==============  ========  ==============  ========

For example, data into ``llr_in_data`` must arrive at most 674.7 ps and at least 259.1 ps after the ``core_clk`` edge at
the block's pin in either grade, and ``llr_out_data`` carries an output ``-max`` of 195.9 ps. ``core_rst_n`` gets an
input ``-max`` of 726.2 ps at 833 ps and 764.2 ps at 909 ps. Against release 1.1 (257.5 and 307.8 ps) the ``core_clk``
arrivals moved by 1.9 ps at most, and the ``fab_clk`` ones by 5.9 ps.

The worst port slacks below come from sessions of one corner on the flow's extraction of the final layout, at SS with
each grade's written SDC and at FF with the same delays resolved against the tree at FF (the port constraints of ``make
view-check``). Hold does not depend on the period, and it came out the same at 833 and 909 ps. The sign-off's own timing
counts the port delays from a register of its own choice and lists only the worst path at each endpoint, so a port path
that ends where a worse path from a register ends is missing from it (``llr_in_valid`` into the ready register, for
example). On the paths that both list, it agrees with the table within 7 ps at the inputs and reads 11 to 53 ps more
slack, setup and hold, at the outputs, for the reason given above.

.. table:: Worst slack at the ports in ``func``, grade-04

   ===============================  ==========  ==========  ========  ========  ===============
   ports                            setup, SS   setup, SS   hold, SS  hold, FF  release 1.1
                                    at 833 ps   at 909 ps                       setup, SS, 909
   ===============================  ==========  ==========  ========  ========  ===============
   ``llr_in_*`` inputs              127.9 ps    203.9 ps    45.8 ps   13.4 ps   31.2 ps
   ``llr_in_ready``                 119.2 ps    195.2 ps    160.0 ps  78.6 ps   81.4 ps
   ``llr_out_*`` outputs            104.5 ps    180.5 ps    46.9 ps   21.2 ps   40.7 ps
   ``llr_out_ready``                103.1 ps    179.1 ps    40.2 ps   16.4 ps   65.7 ps
   ``ahb_*`` inputs                 866.1 ps    866.1 ps    23.0 ps   9.4 ps    843.4 ps
   ``ahb_*``, ``sts_*`` outputs     442.5 ps    442.5 ps    122.0 ps  56.6 ps   427.4 ps
   ``core_rst_n``                   85.0 ps     123.0 ps    47.3 ps   26.9 ps   166.2 ps
   ``fab_rst_n``                    1021.2 ps   1021.2 ps   44.8 ps   18.4 ps   1015.6 ps
   ``scan_in``                      102.1 ps    140.1 ps    40.2 ps   9.8 ps    141.0 ps
   ``scan_out``                     64.6 ps     102.6 ps    81.5 ps   36.0 ps   69.4 ps
   ===============================  ==========  ==========  ========  ========  ===============

Every LLR port gained against release 1.1 although the period is 76 ps shorter, because each pin now sits on a flip-flop
(section Ports against release 1.1). The worst LLR input path is ``llr_in_valid`` through the one multiplexer ahead of
the ready register, and the worst decoder output is ``llr_out_valid``, whose register stands inside the drain.
``core_rst_n`` keeps 85.0 ps at 833 ps. At 909 ps it has 123.0 ps against release 1.1's 166.2 ps, because it now also
clears ``llr_out_valid``'s register directly. The lowest hold at FF is at the AHB-Lite data inputs (9.4 ps,
``ahb_hwdata[12]``) and at ``scan_in`` (9.8 ps).

The whole sign-off of the 1.2 GHz grade on grade-04 passed every slack item. Its worst setup at SS is +37.2 ps on a path
inside the add stage (``u_slice0.rdata_q[8]`` to ``u_slice0.sum_q[8]``), its worst hold +9.4 ps at FF at
``ahb_hwdata[12]``, and its worst outputs +111.5 ps of setup at SS (``scan_out[10]``) and +48.0 ps of hold at FF
(``llr_out_data[122]``). The whole sign-off of the 1.1 GHz grade on the same layout passed every slack item too, with
+113.2 ps of setup at SS on the same add stage path, +9.4 ps of hold at FF and +149.5 ps at ``scan_out[10]``.

The Liberty views carry the block's timing from its pins, with the derates of the constraints already in every arc (at
SS the 5% OCV with 4% aging on top and 10% on the macros, at FF the 5% OCV). The parent must therefore time the block's
cell at a derate of 1.0, for example ``set_timing_derate -cell_delay -late 1.0`` and ``-early 1.0`` on ``[get_lib_cells
pusch_drm_slow/pusch_drm]``, or it counts them twice. The views are written without port drivers, so the parent's own
drivers and loads apply. They time the ``func`` mode, so ``scan_en`` has no arc (it is held at 0), and neither have the
inputs that the block does not read (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:30]``) or the outputs tied
low (``ahb_hrdata[31:30]``).

A view must never read better than the block. Every setup and hold table of both views therefore carries a margin of 1.5
ps, and none starts looser than the block's own timing. The timing model that the router writes leaves out paths that
pass an arc from one output pin of a cell to another, such as the kit's full adder from ``CON`` to ``SN``. The view
script times the setup and hold of every input edge in its own session and raises each check table whose first entry,
with ideal edges at the pin and at the clock port, is looser than that, by the difference. In release 1.1 it raised the
hold of a rising ``llr_in_valid`` and ``llr_in_first``, whose hold paths met such an adder behind the framing logic. In
release 2.0 every LLR input pin goes straight into a flip-flop, and the script raised no table at either corner.

``make view-check`` compares both views with the block port by port. It times each view as the only cell of a wrapper
with the constraints' port delays, drivers and loads, each delay resolved to a number against the clock tree at that
corner, and the view's cell at a derate of 1.0. It compares the setup and hold slack of every input edge and the early
and late arrival of every output edge with a session of the block at the same corner on its extracted parasitics, and
fails where a view reads more than 0.1 ps better than the block, or where a figure is missing on either side.
``VIEW_LAYOUT`` names the folder of the layout and its views (``build/flow/final`` by default). A gap below is how much
better the view reads than the block, in slack at an input and in an earlier late arrival or a later early arrival at an
output, so a positive gap is optimistic.

.. table:: Largest gaps of the views against the block, grade-04 (``build/reports/views.txt``)

   ====  ============  ===============  =====================================  =====================================
   view  figure        release 1.1      release 2.0                            release 2.0
                       most optimistic  most optimistic                        most pessimistic
   ====  ============  ===============  =====================================  =====================================
   slow  input setup   -1.35 ps         -1.35 ps (``scan_in[2]`` rise)         -6.97 ps (``ahb_hready`` rise)
   slow  input hold    -0.37 ps         -1.03 ps (``llr_in_data[42]`` rise)    -2.36 ps (``ahb_hwdata[21]`` rise)
   slow  output late   -0.31 ps         -0.30 ps (``ahb_hrdata[4]`` rise)      -0.56 ps (``ahb_hrdata[4]`` fall)
   slow  output early  +0.04 ps         +0.02 ps (``llr_out_tag[1]`` rise)     -0.21 ps (``llr_in_ready`` fall)
   fast  input setup   -1.40 ps         -1.40 ps (``scan_in[2]`` rise)         -3.98 ps (``ahb_hready`` rise)
   fast  input hold    -0.56 ps         -0.99 ps (``core_rst_n`` fall)         -1.92 ps (``ahb_hwdata[21]`` rise)
   fast  output late   -0.16 ps         -0.20 ps (``scan_out[14]`` fall)       -0.31 ps (``scan_out[5]`` rise)
   fast  output early  +0.04 ps         +0.04 ps (``llr_out_tag[7]`` rise)     -0.10 ps (``llr_in_ready`` fall)
   ====  ============  ===============  =====================================  =====================================

The views pass the check at 400 input and 380 output edges at each corner. The eight ports without an arc in the views
have no path in the block either. The setup check at ``ahb_hready`` is stricter than the block by up to 7.0 ps, for a
reason that was not looked into, so a parent gives up at most 7.0 ps of setup and 2.4 ps of hold at an input against the
block's own timing. The check times the views in the ``func`` mode at 833 ps. It was not run at 909 ps, where the views
are the same files.

Ports against release 1.1
=========================

Release 2.0 has release 1.1's ports, pins and register map, and the same function. The input FIFO still takes 131 beats
from empty, and ``llr_in_ready`` is still high again in the 257th cycle after a core reset. What differs is one core
cycle at the output, the logic right behind the LLR pins, the place of the output registers and the clock period. The
interface description gives the exact figures (sections LLR input, Decoder output and Resets), and the grade's testbench
checks them at both periods.

.. table:: Differences at the ports, release 1.1 against release 2.0

   ==================================  ==================================  ==================================
   item                                release 1.1                         release 2.0
   ==================================  ==================================  ==================================
   ``core_clk`` period in ``func``     909 ps                              833 ps (1.2 GHz grade) or 909 ps
                                                                           (1.1 GHz grade)
   reset minimum                       40 ns, 44 core cycles               40 ns, 48 core cycles at 1.2 GHz
                                                                           and 44 at 1.1 GHz
   sweep after a core reset            256 core cycles, 233 ns             256 core cycles, 213 ns at 833 ps
                                                                           and 233 ns at 909 ps
   beats taken from empty before       131                                 131, unchanged
   ``llr_in_ready`` falls
   ``llr_in_ready`` after a core       high in the 257th cycle after       unchanged
   reset                               edge E
   LLR input pins                      into the FIFO's input register      straight into a register slice
                                       through the framing logic and an    taken in every cycle, with
                                       enable multiplexer                  ``llr_in_valid`` also choosing
                                                                           ``llr_in_ready``'s next state in
                                                                           one multiplexer, and as many cycles
                                                                           from pin to macro as before
   ``llr_in_ready``                    a register gated by the core reset  straight from a flip-flop
   ``llr_out_valid``                   a register gated by the core reset  straight from a flip-flop, cleared
                                                                           from the reset pin
   decoder outputs                     registers placed by the data flow   registers placed at the east pins
   ``llr_out_ready``                   into the drain's load logic         into the output and skid registers
                                                                           only
   each word of a codeblock            offered in cycle S + 6 after        one core cycle later, S + 7
                                       ``drain_start``
   CB_DONE                             after the last word's handshake     one core cycle later
   EVENTS bit 6 (CB_LONG)              register ``u_ahb_regs.events[5]``   register ``u_ahb_regs.cb_long_event``
   ==================================  ==================================  ==================================

The extra cycle at a codeblock's start comes from the drain's set-up sums, which now take two cycles, and the one at
CB_DONE from the drain's busy, which falls in the cycle after the last word's handshake. Both stay within the latency
bound of the specification (section Latency) and the event timing of the interface description. A codeblock's words
still leave in consecutive cycles while ``llr_out_ready`` is high, and a word offered while it is low stays. The
register name of EVENTS bit 6 is not visible at the ports and matters only to a parent that probes the netlist or reads
scan data by name.

On grade-04 every register that drives only an ``llr_out`` pin stands within 10.3 um of its pin (x plus y, 138 of the
139 decoder output registers). The register of ``llr_out_valid`` is read inside the drain and stands 99 um from its pin.
The LLR input slice stands right behind the two FIFO macros, 22 to 49 um from its pins.

Scan
====

The block is full scan with 16 chains that never leave their clock domain. Chains 0 to 13 (``scan_in[13:0]`` to
``scan_out[13:0]``) run on ``core_clk`` and chains 14 and 15 on ``fab_clk``, with balanced lengths within each clock.
``scan_en`` high shifts every chain and opens every clock gate through its test enable. Shifting runs at 10 ns on both
clocks, and the ``shift`` SDC gives its budgets. ``scan_en`` reaches its flops through a buffer tree timed at the shift
period, so it must change only between shift and capture and not at the functional clock rate.

.. table:: Scan chains, grade-04 (``make scan-sim``)

   ==========  ============  ===========  =======
   chains      clock         flops        inverts
   ==========  ============  ===========  =======
   0           ``core_clk``  792          no
   1 to 13     ``core_clk``  793 each     yes
   14          ``fab_clk``   516          no
   15          ``fab_clk``   517          yes
   ==========  ============  ===========  =======

The chains hold 12,134 flops, 291 fewer than in release 1.1, whose chains held 813 to 816 flops on ``core_clk`` and 518
and 515 on ``fab_clk``. A chain inverts its data when its length is odd, because it passes through inverting scan
outputs. The stitch (``3_2_scan_stitch.log`` of the flow) and the shift simulation agree on every length. Test patterns
of release 1.1 therefore do not fit release 2.0 and must be generated again from its netlist. ``make scan-sim`` shifts a
pattern through every chain of the final netlist and lists each chain's length and whether it inverts.

Descriptor rules for software
=============================

Software stages a descriptor in the DESC registers and pushes it with a write to PUSH (interface description, section
Registers). Only 32-bit accesses are taken. The block refuses a push with an ERROR response and sets DESC_REFUSED unless
every rule below holds, and also when the queue holds eight descriptors or while STATUS bit 5 (core ready) is low during
a core reset and its sweep.

.. table:: Rules for each descriptor

   ======  =========================================================  ================
   field   rule                                                       checked at push
   ======  =========================================================  ================
   tag     one more, modulo 256, than the previous descriptor's tag   no
   E       a multiple of Qm, from Qm to 131,071                       yes
   Qm      2, 4, 6 or 8                                               yes
   k0      below Ncb                                                  yes
   Ncb     from 128 to 12,672                                         yes
   filler  start + length at most Ncb, and Ncb - filler length of     yes
           at least 128
   Zc      2 to 384                                                   yes
   ======  =========================================================  ================

The block binds a codeblock to the head descriptor by tag, discards the older of the two when the tags differ, and
assumes that fewer than 128 codeblocks or descriptors are missing in a row (specification, section Tags). The demapper
must therefore tag the codeblocks in the same sequence as software tags the descriptors. Beats may arrive before their
descriptor and wait in the input FIFO, which takes 131 beats. A core reset sets FLUSHED and loses every queued
descriptor and every codeblock inside the block. Software waits for STATUS bit 5 and then pushes again the descriptors
of the codeblocks that are sent again, and the tag rule discards any descriptor whose codeblock never comes.

Long codeblocks
===============

The block reports a codeblock that gets more beats than its descriptor asks for, as release 1.1 did. The codeblock is
complete after ceil(E/Qm/2) beats and is drained as usual, and the block discards every further beat up to the next beat
with ``llr_in_first``. The first of these sets CB_LONG (EVENTS bit 6, passed to ``sts_irq`` by IRQ_ENABLE bit 6) and
writes the codeblock's tag to ERROR_TAG[7:0]. For example, a descriptor with E = 1,024 at Qm = 8 asks for 64 beats. If
the demapper sends 80, the decoder gets the codeblock of the first 64 beats, beat 65 sets CB_LONG, and beats 66 to 80
are discarded without another event. The output looks normal, so CB_LONG is the only sign that the demapper and the
descriptor disagree on E or Qm, and software should treat that codeblock as it treats one closed short (CB_SHORT).
ERROR_TAG[7:0] is shared with CB_SHORT and CB_DROPPED, and holds the tag of the latest of these events in the order in
which the core met them.

The order of CB_LONG and the same codeblock's CB_DONE is free (interface description, section Requests that meet).
CB_LONG follows the first extra beat whenever it arrives, before the last word leaves or long after, so a CB_DONE does
not mean that its codeblock had the right length. CB_LONG is set no later than the CB_DONE of the next codeblock bound,
so software that must know waits for that CB_DONE before it trusts a codeblock. The last codeblock before a pause stays
open to CB_LONG until the next first beat arrives. Beats of a dropped codeblock, beats after a core reset and beats with
no codeblock bound raise nothing. Release 1.0 discards extra beats without an event, and bit 6 of its EVENTS and
IRQ_ENABLE reads 0.

What rests on typical-only SRAM views
=====================================

The kit gives ``fakeram_256x128`` and ``fakeregfile_128x64`` one typical Liberty view and no layout. The following
therefore rest on that view or on stated figures, and are estimates:

* setup and hold of every path into and out of the eight banks and the two FIFO macros, at both corners, where the
  macros get 10% early and late (and 4% aging at SS) on their typical delays,
* the macros' clock pins in the tree (230.2 ps early to 332.6 ps late at SS) and their load on it,
* the ``minimum_period`` of both clocks in the Liberty views, which takes the internal paths through the macros too,
* power and the static drop, which take 3.82 mW per bank and 1.64 mW per FIFO macro at 1.2 GHz and 3.5 and 1.5 mW at
  1.1 GHz,
* the GDS, which holds the macros as empty cells named ``fakeram_256x128`` and ``fakeregfile_128x64``, so that the
  parent's DRC and LVS see nothing inside them until real layouts are merged under those names.

No port arc passes through a macro, because every port is registered inside the block. Simulation uses the project's own
models of both macros (``tb/models``), not the kit's.

Six instances
=============

The same views serve all six instances. The instances share nothing inside. Each has its own AHB-Lite select on the
fabric bus, its own interrupt and busy outputs, its own LLR input from its pipeline's demapper and its own output to its
decoder. Each takes ``core_clk`` at its own southwest corner and its own share of the parent's drop budget, and its
reset pins act on that instance alone.

Views read for these notes
==========================

We read every view of grade-04 as ``make handoff`` wrote it in ``build/flow/final`` (final DEF sha256 e5e49a14, LEF
f0751361, slow Liberty d75bfbbc, fast Liberty e8022872, netlist 44caf673, GDS cd0eb68c), together with the project's own
reports that ``make reports`` wrote on the same layout into ``build/reports``.

.. list-table:: What was read and checked in each view
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - checked
     - found
   * - SDC, three files
     - Every port delay against its budget and the reference register's arrivals in the header, the two functional
       SDC against each other, and the worst slack of every port group with each functional SDC on the final layout
       at SS.
     - All 796 port delays of each file equal the budget plus or minus the reference register's arrival to the
       header's rounding. The functional SDC differ only in the period, the half-period budgets of ``core_rst_n``,
       ``scan_en`` and the ``core_clk`` scan ports, and the ``set_max_delay`` of the two crossing directions. Port
       slacks as in section Port timing.
   * - LEF abstract
     - ``make lef-compare``'s check of the outline and every pin against release 1.1's abstract, and the file's
       sha256 against release 1.1's.
     - Passed (402 pins, 428 pin shapes), and the file is release 1.1's byte for byte.
   * - Liberty, SS and FF
     - The view sessions' logs, the ``minimum_period`` and clock tree path arcs, the pins, and ``make view-check``.
     - 768 delay tables scaled to the derated arrivals and no check table raised at either corner, 402 pins,
       ``minimum_period`` of ``core_clk`` 805.5 ps (SS) and 503.8 ps (FF). The view check passed, with the gaps
       under Port timing.
   * - trunk report
     - The clock report, the slew report in both modes at SS, FF and TT, and the threshold report.
     - The figures of section Clocks. No clock or data pin is over its slew limit (worst 45.9 ps on a clock pin and
       74.5 ps on a data pin, both at SS), and SLVT cells are 7.4% of 83,765.
   * - netlist, SPEF
     - The scan chains with ``make scan-sim``, both resets from X with ``make xreset-sim`` on the RTL and the
       netlist, and the SPEF's header and units.
     - Every chain shifted, with the lengths and inversions given under Scan. Neither the RTL nor the netlist had
       an unknown control output in 800 samples after the resets. The two SPEF are the same file.

The whole sign-off of the 1.2 GHz grade (``signoff/pusch_drm_1200mhz.toml``) read the same final DEF and ended in
SIGNOFF PASS, with 29 checks passed and none failed, DRC and LVS of the GDS included. Its report gave the drop, the
power and the sign-off slack quoted above. The whole sign-off of the 1.1 GHz grade (``signoff/pusch_drm.toml``) had not
ended when these notes were written, and none of its figures is used here.

Not read or not checked by us: the GDS (the sign-off's DRC and LVS read it), the views at TT, the netlist's function
(equivalence and gate-level simulation are the sign-off's), the parasitics against another extractor, the written SDC at
FF (the FF column of the slack table uses the view check's delays resolved at FF), the view check at 909 ps, the pin
access and grid connection in a trial parent with this abstract (the same file as release 1.0's, whose pins and straps
were tried), the Liberty views in a parent's own timing beyond the wrapper of ``make view-check``, and a whole parent
flow.