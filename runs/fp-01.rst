fp-01: floorplan trial of release 3.0 in the outline of at most 35,000 um2
==========================================================================

The trial ran the flow in the outline that the sizing script gives at 59% on the synthesis of the folded sources
(core 257.04 x 128.52 um, die 261.36 x 132.84 um, 34,719 um2), with the release 2.2 scripts unchanged except the grid's
FIFO band, which is now found from the FIFO macros' boxes. No placement region was set. The run went through global
route, was judged there, and then ran on to the final layout in the same build folder (8 threads, about 4 minutes
from synthesis to the final report). The first build of the committed outline and spare table (commit 28ba387, in the
working build) gave the same global-route and final DEFs byte for byte.

.. image:: fp-01.png

The picture is the global-route DEF with the registers coloured by unit (``make units-picture``): input FIFO red,
descriptor queue blue, AHB-Lite registers purple, event synchronizers pink, codeblock control light blue, stream
setup yellow, address generators yellow-green, gather buffers green, crossbar cyan, slice pipelines brown, drain
salmon, all other cells grey, macros lilac.

Regions
-------

``scripts/region_density.py`` on the placed and global-route DEFs (fill excluded). The global-route and final DEFs
hold the same cells.

.. table:: Density by region, fp-01

   ============  ========  =============  ============  ===================
   region        rows um2  placed         global route  release 2.2 final
   ============  ========  =============  ============  ===================
   west          5,308     55.5%          58.1%         37.5%
   strip west    2,259     59.4%          62.7%         60.7%
   strip middle  4,521     56.4%          58.9%         62.0%
   strip east    2,173     58.6%          62.5%         40.4%
   channels      4,752     57.1%          60.2%         48.2%
   ============  ========  =============  ============  ===================

Every region is under the budget of 70%, and every unit has at least 85% of its registers in its planned regions
(gather buffers 85%, with 15% at the channels' mouths; drain 92%; crossbar 97%; the rest 96 to 100%). The density map
at global route, in 13 um bins (percent of the bin's rows, north at the top, ``-`` on the banks)::

     53  60  59  31   -  46  61   -   -  64  72   -   -  61  37   -   -  44   4   -
     53  61  58  35   -  43  64   -   -  64  56   -   -  63  64   -   -  61  25   -
     59  59  60  47   -  57  62   -   -  59  59   -   -  64  64   -   -  62  48   -
      -  69  62  58   -  61  56   -   -  68  64   -   -  66  65   -   -  58  51   -
      -  84  60  60   -  62  61   -   -  66  64   -   -  65  62   -   -  65  68   -
      -  80  62  65   -  63  74   -   -  71  54   -   -  67  67   -   -  66  55   -
      -  66  62  58  67  62  72  71  65  64  53  48  37  59  63  57  72  68  68  70
     55  65  64  63  60  65  61  65  61  65  66  50  45  48  54  60  67  62  58  81
     49  60  60  63  61  64  60  63  59  63  66  65  59  60  62  63  62  66  60  77
     43  63  58  57  61  63  59  61  50  61  64  60  59  64  63  61  57  60  51  47

The densest bins (84% and 80%) lie just east of the FIFO macros at y 65 to 91 um, where the input FIFO's registers
meet the descriptor queue, and at the east edge beside the decoder output pins (81%, 77%). Both hold registers that
their pins or macros fix in place, and neither is a routing hot spot.

Congestion
----------

Global routing ended with two gcell edges over the adjusted capacity by one track each, and the router found free
tracks at both::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (139.1, 57.0) (141.4, 59.3) um: 115% of what detailed routing can fill; 0.6% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 758146 um

Both edges lie on M6 at M5 to M8 supply stacks in the south strip. Global routing run again on a copy of the
clock-repaired database with the flow's scripts gave the same guides and report byte for byte, and the layer, capacity
and demand of each edge were read from the router's gcell grid. The free tracks were counted in the routed layout (the
final DEF): a track is taken where an M6 shape covers it or lies closer than half a wire width plus its spacing.

==  ======  ===========  =====  ========  ======  ===============  ===============  ========================================
#   x (um)  y (um)       layer  capacity  demand  free at the      free through     what is there
                                                  edge             the gcell
==  ======  ===========  =====  ========  ======  ===============  ===============  ========================================
1   176.13  5.70-6.27    M6     9         10      6 of 9           1 of 9           under slice 2's channel, 3.5 um above
                                                                                    the core's edge: a VSS stack at x 175.96
                                                                                    and the trunk-rule net of tap 4_0 beside
                                                                                    it
2   149.34  29.64-30.21  M6     9         10      6 of 9           0 of 9           under slice 1's bank 1: a VDD stack at x
                                                                                    149.15 and three nets from stream 3's
                                                                                    gather buffers to the crossbar
==  ======  ===========  =====  ========  ======  ===============  ===============  ========================================

The router counts the tracks that a stack blocks as used, so each gcell reads one track over with one or two routes
through it. The tightest area (139.1, 57.0) to (141.4, 59.3) um lies over the pin edge of slice 1's bank 1, 10 to 13 um
north of the channel's mouth, where M2 and M4 are full under the bank's obstruction and read data of slices 1 and 2
crosses to the drain's read multiplexers on the other side.

Detailed routing ended with no violation.

Timing at global route
----------------------

At SS with scan flops, clock gates, 5% OCV, 4% aging and 27 ps of uncertainty on the built trees at 833 ps, global
route gave setup -5.6 ps (TNS -5.6 ps, one endpoint), 0.7% of the period, and hold +8.1 ps at FF. The one failing path
runs from a gather buffer's head register under slice 2 to the crossbar's mouth register at slice 0, through a chain
of repair buffers across the strip, and its capture register sits behind a mouth clock gate with a short leaf::

    Startpoint: g_stream[5].u_gather.head[2]$_SDFFE_PP0P_
    Endpoint: u_word_xbar.g_bank[0].mouth_data_q[72]$_DFF_P_
     315.8  315.8   clock network delay (propagated)
     258.9 1091.9   clock network delay (propagated)
     -27.0 1064.9   clock uncertainty
      26.7 1091.6   clock reconvergence pessimism
     -36.2 1055.4   library setup time
            -5.6   slack (VIOLATED)

The worst paths of the crossing group (event synchronizer entries into the fabric registers) keep more than 364 ps,
and ``fab_clk``'s worst paths lie in the descriptor queue's read multiplexer.

Acceptance
----------

The trial meets the three bars of the specification (section Release 3.0): every region within its density budget,
each overflowed edge located with free tracks at the edge in the routed layout, and global-route timing within 5% of
the period. The
outline was fixed from it in ``flow/outline.tcl`` (``make outline RUN=fp-01``) and the spare grid in
``flow/spares.csv``. No second floorplan was needed.

On to the final layout, the trial gave setup +28.7 ps at SS and hold +7.0 ps at FF in the flow's own report, with
84,181 cells and 70.18% of the core in cells and macros. The project's reports on the same layout (``make reports``)
all passed: ``core_clk`` insertion 308.3 ps and skew 32.8 ps, trunk wire 94.9% on M6 and M7 (``fab_clk`` 145.8 ps,
5.0 ps, 98.3%), SLVT 8.3%, slew, scan shift, reset and view checks clean.

Early sign-off of the trial
---------------------------

The sign-off command ran on the trial's final layout with the layout, timing and logic checks only (a working copy of
release 2.2's 1.2 GHz configuration pointed at the trial's folders, including release 3.0's locked limits; the copy
was not kept). All twenty of those checks passed: size, structure, placement, grid, crossings, lvs, equiv,
electrical, parasitics, slack, corners, macros, routing, power, exceptions, constrained, clocks, sdc, ir and drc (76 of
378 windows). The goals check failed only because the bench, which measures the throughput goals, was left out of the
run, and the die area goal (34,719 um2) passed. Figures: setup +33.1 ps and hold +10.2 ps, power 103 mW at 1.2 GHz.
The static drop was 2.00% on VDD (14.0 mV) and 1.61% on VSS at 1.2 GHz, the worst VDD point at (22.36, 64.53) um beside
the lower FIFO macro's top. That is within the 3% limit but above release 2.2's 1.45% and 1.51%, and the FIFO band was
changed for the first full layout (review row F7).
