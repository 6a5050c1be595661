grade-01: release 1.1's layout timed at 833 ps
==============================================

Before any change for the 1.2 GHz grade, we timed the routed layout of release 1.1 (ECO 1's final database and its
extracted slow-corner SPEF, final DEF sha256 34b09e52) with the functional constraints at a core period of 833 ps,
the port budgets unchanged at 365 and 455 ps, at SS with the 4% aging derate, 5% OCV and 27 ps of setup
uncertainty. The session is ``scripts/stage_timing.tcl`` with ``CORE_PERIOD=833`` and ``STAGE_SLACK_MAX=30``,
and ``scripts/stage_timing.py`` groups every endpoint below +30 ps by the stage of its start and end point (on the
commit that adds both scripts). At 909 ps the same layout had +33.4 ps, so every path lost the expected 76 ps.

.. code-block:: text

   period_ps 833 wns_ps -46.7 tns_ps -3415.5
   stage                                    failing   <30 ps   worst  worst path
   LLR input ports                               44       95   -41.9  llr_in_first -> u_llr_in_fifo.in_data[58]$_DFFE_PP_/D
   decoder output ports and llr_out_ready        12       14   -17.1  u_drain.tag_q[3]$_SDFFE_PP0P_/QN -> llr_out_tag[3]
   input FIFO                                     1        6    -0.5  u_llr_in_fifo.queued[1]$_SDFF_PP0_/QN -> u_llr_in_fifo.stored[7]$_SDFF_PP0_/D
   row router                                     0        0          none below 30 ps
   stream setup                                   3        8   -18.4  u_stream_setup.filler_len[1]$_DFFE_PP_/QN -> u_stream_setup.first_index[13]$_DFFE_PP_/D
   address generators                             7       26   -25.8  u_cb_ctrl.zc2[0]$_SDFFE_PP0P_/QN -> g_stream[1].u_agen.index[13]$_SDFFE_PP0P_/D
   gather buffers                                 2       18   -14.2  g_stream[6].u_agen.run$_SDFFE_PP0P_/QN -> g_stream[6].u_gather.need_two$_SDFF_PP1_/D
   arbiter and crossbar                          11      230   -18.1  g_stream[2].u_gather.head[1]$_SDFFE_PP0P_/QN -> u_word_xbar.g_bank[0].mux_data_q[72]$_DFF_P_/D
   read-add-write                                81      115   -43.6  u_slice0.hit_q$_SDFF_PP0_/QN -> u_slice0.sum_q[98]$_DFF_P_/D
   drain                                          7       19   -35.0  u_drain.filler_len_q[0]$_DFFE_PP_/QN -> u_drain.filler_high_q[13]$_DFF_P_/D
   cb_ctrl                                       13       23   -46.7  u_cb_ctrl.core_ready$_SDFFE_PP0P_/QN -> u_cb_ctrl.ev_tag[5]$_SDFFE_PP0P_/D
   crossings                                      0        0          none below 30 ps
   fabric side                                    0        0          none below 30 ps
   other                                          0        0          none below 30 ps

181 endpoints fail. The worst paths, with the cause read from their reports:

- ``cb_ctrl`` (-46.7 ps): the event tag. ``core_ready`` goes through ten gates of the event and CB_LONG
  decisions into the tag register's enable, so the decision and the tag select are one cycle.
- Read-add-write (-43.6 ps, 81 endpoints): ``hit_q``, the forward select of a back-to-back hit, drives a
  fanout tree of about 100 ps ahead of the operand multiplexer, then the 8-bit ripple add and the saturation.
- LLR input ports (-41.9 ps, 44 endpoints): ``llr_in_first`` reaches the 137 enables of the input register
  through the accept and discard logic, and three hold buffers sit on each data pin.
- Drain (-35.0 ps): a 14-bit ripple add from ``filler_len_q`` (twelve full adders) and a compare in the cycle
  that registers ``filler_high_q``.
- Address generators (-25.8 ps): ``zc2`` from ``cb_ctrl`` feeds a 14-bit ripple add and a select into
  ``index``. ``cb_ctrl``'s ``span_end`` (-28.5 ps) is the same kind of path, an add of ``filler_start``.
- Stream setup (-18.4 ps), gather buffers (-14.2 ps) and the crossbar (-18.1 ps, 11 endpoints failing and 230
  within 30 ps, from a gather buffer's ``head`` to the crossbar's ``mux_data_q``) were judged from their start
  and end points only.
- Decoder output ports (-17.1 ps): ``tag_q`` drives the pin through about 250 ps of buffers, because the drain's
  registers sit far from the east edge, and ``core_rst_q`` gates ``llr_out_valid`` behind its flip-flop.
  ``llr_out_ready`` (-7.5 ps) goes through about 275 ps of buffers and gates into the drain's ``pending_q``.

This record is the reason for each RTL change of the grade (specification, section The 1.2 GHz grade). No other
check was run on this layout at 833 ps.
