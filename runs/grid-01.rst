grid-01: the hot drop tile at the FIFO macros
=============================================

Release 2.0's drop map (run grade-04) showed one VSS tile at x 0 to 28 um, y 84 to 112 um dropping 16.0 mV against at
most 11.2 mV elsewhere. The sign-off's ir check on release 2.0's final layout (commit 1335211's build) put the worst
node at ``u_llr_in_fifo.u_ram_low.u_macro`` (16.4, 87.5), which is the upper FIFO macro (y 70.9 to 104.5 um); the
run record grade-04 called it the lower one.

Each FIFO macro takes 8.26 mW in the check (Liberty's internal power plus the 1.64 mW of the configuration), about
11.8 mA. Splitting the drop by layer from the solver's own maps showed where it lay:

.. table:: VSS drop of the upper FIFO macro, release 2.0, 1.2 GHz

   ====================================================  ===================
   segment                                               drop
   ====================================================  ===================
   M9 straps, the block's supply pins                    under 0.5 mV
   the one VSS M8 strap over the macro (y 86.16 um),     about 10.7 mV
   carrying 4.3 mA west and 5.9 mA east over 5 to 10 um
   eight stacks from M5 to M8, 1.2 to 1.9 mA each        about 1.3 mV
   the FIFO grid's M5 straps, up to 18 um to the ends    about 3 mV
   the macro's M4 pins                                   about 0.03 mV
   ====================================================  ===================

The lower macro lies under two VSS straps and dropped 8.2 mV. The fix is a grid of three M8 pairs half-way between
the mesh's pairs over the FIFO band (VSS at y 56.16, 76.16 and 96.16 um, VDD 3.6 um above each), joined to M9 and
stacked down only to the FIFO grid's M5 straps (48 stacks), so the gather region and the banks keep their M6 and M7
tracks. The grid must be defined after the core grid and before the macro grids; defined after the macro grids it
got no stacks and gave 15.8 mV. Wider M8 (2.0 um, its limit) gave 14.1 mV, one extra pair 8.2 mV and three pairs
stacked everywhere 7.1 mV for about 300 more stacks, each tried on release 2.0's layout with the sign-off's powers.

The figures below are the sign-off's power and ir checks of release 2.0's design with and without the change (the
change alone, built at commit 1335211 with the new grid script). Release 2.1's own figures are in its release record.

.. table:: Before and after, release 2.0's design

   ============================  ==============  ==============  ==============  ==============
   figure                        1.2 GHz before  1.2 GHz after   1.1 GHz before  1.1 GHz after
   ============================  ==============  ==============  ==============  ==============
   VSS worst                     16.0 mV, 2.29%  11.2 mV, 1.59%  14.7 mV, 2.10%  10.2 mV, 1.46%
   VDD worst                     14.2 mV, 2.02%  9.75 mV, 1.39%  13.0 mV, 1.86%  8.93 mV, 1.28%
   hot tile, VSS and VDD         16.0, 14.2 mV   8.9, 9.6 mV     14.7, 13.0 mV   8.1, 8.8 mV
   power                         102.29 mW       102.01 mW       93.94 mW        93.66 mW
   ============================  ==============  ==============  ==============  ==============

The block's worst VSS node is now ``u_slice0.u_bank0.u_macro.clock_buffer`` (90.9, 139.3) at 11.2 mV, the tile that
was already second in release 2.0 and that this change does not touch. The routing, grid and drc checks passed on the
changed layout (the drc deck ran on 84 of the 420 windows, as in every run, and a clip of the upper FIFO's stacks
showed only clip-edge markers), the abstract equalled release 2.0's, and global route ended with 3 gcell edges over
the adjusted capacity by 3 tracks, all with free tracks (release 2.0: 2 on 2), in the south strip far from the FIFO.

Drop maps, worst drop in 28 um tiles (``scripts/drop_map.py``), 1.2 GHz, before and after:

::

    VSS worst drop in mV per 28 um tile, north row first, west column first
      4.7   5.3   3.6  11.2     -  10.4   6.3   7.0   2.9   4.5
     16.0   7.2   9.1   4.8   8.2   7.7   7.2   9.1   8.7   8.4
      9.9   8.4   5.5   8.4     -   5.6   5.6   6.6   3.8   3.8
      8.2   7.1   7.8   8.4   7.5   6.6   6.5   7.2   7.2   6.7
      3.5   3.6   3.5   5.3   4.7   4.2   3.5   4.5   2.9   2.6

    VSS worst drop in mV per 28 um tile, north row first, west column first
      3.5   5.0   3.3  11.2     -   9.2   6.7   7.1   2.9   3.9
      8.9   7.2   9.1   4.9   8.2   7.7   7.2   9.1   8.7   8.4
     10.1   7.9   5.7   7.6     -   4.5   5.5   5.8   3.6   3.7
      7.9   7.6   7.7   9.0   7.2   6.6   6.5   7.3   7.2   6.7
      3.2   3.1   3.8   5.2   4.8   4.9   3.6   4.2   2.8   3.0

    VDD worst drop in mV per 28 um tile, north row first, west column first
      4.0   5.1   3.2   9.8     -   7.8   6.0   6.1   2.8   3.6
     14.2   7.2   9.2   5.1   8.7   7.8   7.2   9.2   7.9   7.9
      9.8   8.5   6.2   8.6     -   5.4   4.7   5.6   3.3   3.5
      7.8   7.6   6.9   8.1   6.6   5.7   5.5   6.0   5.7   5.2
      3.5   3.4   3.9   5.5   5.0   4.2   4.2   5.0   2.8   2.6

    VDD worst drop in mV per 28 um tile, north row first, west column first
      3.1   4.8   3.5   9.7     -   7.1   6.1   6.1   2.8   3.6
      9.6   7.2   9.2   5.4   8.7   7.8   7.3   9.2   7.9   7.9
      9.1   7.9   5.7   7.6     -   5.0   5.2   5.4   3.5   3.5
      7.7   6.9   6.7   8.0   6.5   5.7   5.5   6.2   5.8   5.2
      3.5   3.3   4.3   5.8   5.0   4.4   4.0   4.6   2.8   2.9

The same at 1.1 GHz, before and after:

::

    VSS worst drop in mV per 28 um tile, north row first, west column first
      4.3   4.9   3.3  10.3     -   9.5   5.8   6.4   2.7   4.2
     14.7   6.6   8.3   4.4   7.6   7.1   6.6   8.4   8.0   7.7
      9.1   7.7   5.0   7.7     -   5.1   5.1   6.1   3.5   3.5
      7.5   6.6   7.1   7.7   6.9   6.1   5.9   6.6   6.6   6.2
      3.3   3.4   3.2   4.8   4.3   3.9   3.2   4.2   2.6   2.4

    VSS worst drop in mV per 28 um tile, north row first, west column first
      3.2   4.6   3.0  10.2     -   8.4   6.2   6.5   2.7   3.6
      8.1   6.6   8.3   4.5   7.6   7.1   6.6   8.4   8.0   7.7
      9.3   7.2   5.2   6.9     -   4.1   5.0   5.3   3.3   3.4
      7.3   7.0   7.1   8.3   6.6   6.1   5.9   6.7   6.6   6.2
      2.9   2.9   3.5   4.7   4.4   4.5   3.3   3.9   2.6   2.8

    VDD worst drop in mV per 28 um tile, north row first, west column first
      3.7   4.7   2.9   9.0     -   7.2   5.5   5.6   2.6   3.3
     13.0   6.6   8.4   4.7   8.0   7.2   6.6   8.5   7.2   7.3
      9.0   7.8   5.7   7.9     -   5.0   4.3   5.1   3.0   3.2
      7.2   7.0   6.3   7.4   6.0   5.2   5.1   5.5   5.2   4.8
      3.3   3.2   3.6   5.0   4.6   3.8   3.8   4.6   2.6   2.4

    VDD worst drop in mV per 28 um tile, north row first, west column first
      2.8   4.4   3.2   8.9     -   6.5   5.5   5.6   2.6   3.3
      8.8   6.6   8.4   5.0   8.0   7.2   6.7   8.5   7.2   7.3
      8.3   7.3   5.2   7.0     -   4.6   4.7   5.0   3.2   3.3
      7.0   6.4   6.2   7.3   6.0   5.2   5.0   5.7   5.3   4.8
      3.3   3.1   4.0   5.3   4.6   4.0   3.6   4.2   2.5   2.6
