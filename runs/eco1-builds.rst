eco1-01 to eco1-05: joining CB_LONG to the release 1.0 layout
==============================================================

ECO 1 was built five times on the final database of release 1.0 (DEF sha256 69a286df) before its sign-off runs,
each time with ``make eco1`` and ``make eco1-handoff`` at 8 threads in a few minutes. The patched RTL and its
synthesis did not change between them. Each build that decided something is below, with the cause and the fix.

eco1-01: a structural comparison finds the whole design changed
---------------------------------------------------------------

The first patch script compared the frozen and the new synthesized netlists by structure, gate by gate from the
registers. It found 10,691 of the 12,420 register inputs changed, spread over every unit, although the RTL change
touches three modules. The timing-driven resynthesis had rebuilt most cones from other gates and sizes (its slack by
ideal clocks moved from -62 to -93 ps). The script now compares functions instead, by simulating both netlists over
32,768 random patterns with the registers, macro outputs and ports as common inputs. That gives 122 changed inputs,
the ones that the RTL change explains (specification, section Changes after release 1.0).

eco1-02: names of the frozen netlist do not describe the layout
---------------------------------------------------------------

This build still took the frozen synthesized netlist as its picture of the layout and found the layout's gates by
name. The sign-off's equivalence checks failed on it::

    FAIL  equiv        4 of 6 items passed
          fail outputs: 1 of 176 outputs differ from the synthesised netlist: ahb_hrdata[6]
          fail registers: 84 of 12425 registers' next states differ from the synthesised netlist: ...
    FAIL  rtl          4 of 6 items passed

The flow's repair had swapped the inputs of some gates and rebuilt others under their old names, so a gate kept
because its frozen inputs matched could have its inputs in another order in the layout. The script now simulates
the layout's own netlist and compares the new netlist with it directly, so the frozen synthesis is no longer an
input. Both checks then passed 6 of 6 items.

This build also showed that repairing on estimated wires does not suit a routed layout. Timed with placement
estimates, 264 start nets read over the slew limit and the repair added 348 buffers to them. Repair now runs in a
stage of its own on the patched layout's extracted parasitics, with every untouched net held. A first run of that
stage moved four start cells by one site and left the macros and taps placed instead of fixed, because it locked
and then released every start cell. It now locks only the placed ones and restores each cell's status, and no start
cell has moved since (the frozen check's placement item).

eco1-03 and eco1-04: open nets at the new flip-flops
----------------------------------------------------

The parasitics check failed on nine nets, every one on a pin of the new ``events[5]`` or ``irq_enable[6]``
flip-flops or on the fabric clock's leaf net that they joined::

    FAIL  parasitics   0 of 3 items passed
          fail SS: 9 of 87602 loaded nets have no or partial parasitics (unrouted or open?):
          clknet_leaf_0_fab_clk_tap_0_net, eco1__000990_, eco1__001033_, eco1__011896_, eco1__027243_ and 4 more

The nets were routed. The two flip-flops had been created with plain brackets in their names, which the DEF then
wrote unescaped, while the database keeps names read from Verilog with the brackets escaped, so the DEF's reader
lost their pins. The patch now escapes the brackets of new register names. Build eco1-03 had first tried the other
suspect, the wires of gates that the repair resized or moved, and those nets are now taken off and routed again
too (53 gates in eco1-05), but the nine nets only closed with eco1-04.

eco1-05: setup margin on the touched paths
------------------------------------------

The copied cones come straight from synthesis. Before repair the patched layout missed setup by 233.3 ps at SS, on
the event tag path (``u_cb_ctrl.state[3]`` through ten new gates into ``u_cb_ctrl.ev_tag[5]``), and 174 pins were
over the slew limit, mostly where a new gate far from its source joins an existing net. After repair with no margin
the flow's final report read +13.3 ps. With 20 ps of setup margin in the repair it reads +29.3 ps, with the same
number of added cells.

.. table:: ECO builds (flow's final report; cells against the release 1.0 database)

   =======  ==========  ==========  ============  ==========  ===========  =================================
   build    patch       repair      removed       setup, SS   hold, FF     result
   =======  ==========  ==========  ============  ==========  ===========  =================================
   eco1-02  230         181         190           +21.9 ps    +10.2 ps     equiv and rtl failed
   eco1-03  200         156         184           +13.3 ps    +10.2 ps     parasitics failed on 9 nets
   eco1-04  200         156         184           +13.3 ps    +10.2 ps     parasitics, equiv, frozen passed
   eco1-05  200         156         184           +29.3 ps    +10.2 ps     final DEF sha256 34b09e52
   =======  ==========  ==========  ============  ==========  ===========  =================================

The patch of eco1-05 holds 195 gates and 5 flip-flops. It keeps 50 gates of the layout with some inputs moved and
reuses 206 of its nets. The repair added 153 buffers for slew and load and 3 hold buffers and resized gates of the
patch (50 for slew, 19 for setup). None of the 90,233 start cells moved or changed size, and 184 were removed, all gates that the patch
left without a load. The five flip-flops joined scan chains 0 (one), 2 (one) and 14 (three), which the scan shift
simulation of the ECO's netlist flushed with the new lengths.
