=================================
pusch_drm: interface description
=================================

This is what ``pusch_drm`` shows at its ports and registers, cycle by cycle where it matters, so that a testbench can
check the block from the outside. The reasons behind the rules are in the specification. The reference model
(``model.block`` for the ports and registers, ``model.drm`` for the data) follows the same rules.

A transfer on a valid/ready port takes place at a rising edge at which both are high. An AHB-Lite address phase is
sampled at an edge at which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. All inputs are sampled on
the rising edge of the port's clock, and every output is driven from registers of its own domain, so no input reaches
an output within a cycle.

Ports
=====

The module header lists the ports in the order of the table.

.. table:: Ports of ``pusch_drm``

   ==================  ===  =====  =========  =====================================================================
   port                dir  width  clock      meaning
   ==================  ===  =====  =========  =====================================================================
   ``core_clk``        in   1                 core clock, 0.833 ns (1.2 GHz grade) or 0.909 ns (1.1 GHz grade)
   ``fab_clk``         in   1                 fabric clock, 2.5 ns, asynchronous to ``core_clk``
   ``core_rst_n``      in   1      core       core reset, active low, synchronous
   ``fab_rst_n``       in   1      fab        fabric reset, active low, synchronous
   ``llr_in_valid``    in   1      core       a beat is offered
   ``llr_in_ready``    out  1      core       the block takes a beat
   ``llr_in_data``     in   128    core       two symbols of LLRs
   ``llr_in_first``    in   1      core       first beat of a codeblock
   ``llr_in_tag``      in   8      core       codeblock tag, read on first beats only
   ``llr_out_valid``   out  1      core       an output word is offered
   ``llr_out_ready``   in   1      core       the decoder takes the word
   ``llr_out_data``    out  128    core       16 LLRs in decoder order
   ``llr_out_first``   out  1      core       word 0 of a codeblock
   ``llr_out_last``    out  1      core       word W-1 of a codeblock
   ``llr_out_tag``     out  8      core       descriptor tag, on every word
   ``ahb_hsel``        in   1      fab        slave select
   ``ahb_haddr``       in   8      fab        byte address, bits 1:0 ignored
   ``ahb_htrans``      in   2      fab        transfer type
   ``ahb_hwrite``      in   1      fab        write when high
   ``ahb_hsize``       in   3      fab        transfer size, only 2 (32 bits) is accepted
   ``ahb_hwdata``      in   32     fab        write data
   ``ahb_hready``      in   1      fab        bus ready from the interconnect
   ``ahb_hreadyout``   out  1      fab        this slave's ready
   ``ahb_hresp``       out  1      fab        response, high for ERROR
   ``ahb_hrdata``      out  32     fab        read data
   ``sts_irq``         out  1      fab        interrupt
   ``sts_busy``        out  1      fab        work queued or in progress
   ``scan_en``         in   1      both       scan enable, test enable of every clock gate
   ``scan_in``         in   16     both       scan chain inputs, unused in the RTL
   ``scan_out``        out  16     both       scan chain outputs, tied low in the RTL
   ==================  ===  =====  =========  =====================================================================

In ``func`` the testbench holds ``scan_en`` low.

LLR input
=========

.. table:: Input beat (``llr_in_data``)

   ======  ========  ======================  ==============
   symbol  bits      LLR i (i < Qm)          ignored bytes
   ======  ========  ======================  ==============
   0       63:0      bits 8i+7 to 8i         Qm to 7
   1       127:64    bits 64+8i+7 to 64+8i   Qm to 7
   ======  ========  ======================  ==============

LLRs are signed 8-bit, positive for a 0 bit, and -128 is read as -127. LLR i of symbol j of a codeblock is
e\ :sub:`i·E/Qm + j`. A codeblock takes ceil(E/Qm/2) beats, symbol 2b and 2b+1 in beat b. When E/Qm is odd the
last beat's symbol 1 is ignored. ``model.drm.beats`` builds the beats of a codeblock from its LLRs in e order.

The block makes no assumption about ``llr_in_valid`` or the data in cycles without a transfer, and
``llr_in_ready`` does not depend on ``llr_in_valid``. Outside a reset and the sweep after a core reset,
``llr_in_ready`` is high while the input FIFO has room. With no beat taken by the core, an empty FIFO accepts exactly
131 beats before ``llr_in_ready`` falls, for example while a first beat waits for its descriptor.

Beats are handled in the order in which they were accepted:

* A beat with ``llr_in_first`` starts a codeblock and is bound to a descriptor by the tag rule of the
  specification (section Tags). While the queue is empty it waits, and every later beat waits behind it.
* The following beats of a bound codeblock fill it. Once it has its ceil(E/Qm/2) beats it is complete.
* A first beat that arrives while the current codeblock is not complete closes it short (CB_SHORT) as soon as the
  core reaches it, also while the queue is empty, and the short codeblock is drained without waiting for a
  descriptor.
* A beat without ``llr_in_first`` that finds no open codeblock is taken and discarded.
* The first such beat after a complete codeblock and before the next first beat sets CB_LONG for that codeblock, once.
  Its output is unchanged. Beats of a dropped codeblock, beats after a core reset before a first beat and beats
  with no bound codeblock at all raise nothing.

For example, a descriptor with E = 1,024 at Qm = 8 asks for 64 beats. If the demapper sends 80, the codeblock is
complete at beat 64 and drained as usual, beat 65 sets CB_LONG with its tag, and beats 66 to 80 are discarded
without a further event. CB_LONG came with release 1.1, and release 1.0 discards the extra beats silently.

Decoder output
==============

Every bound codeblock, complete or closed short, produces W = ceil((2Zc + Ncb)/16) words, k = 0 to W-1, in the
order in which the codeblocks were bound. Word k holds decoder indices 16k to 16k+15, index 16k+j in byte j as a
signed 8-bit value.

.. table:: Value of decoder index q = 2Zc + p

   ======================================================  ============================================
   index                                                   value
   ======================================================  ============================================
   q < 2Zc                                                 0
   p inside the filler span                                +127
   p reached by one or more LLRs                           saturating sum, within the order bounds
   p reached by no LLR                                     0
   q >= 2Zc + Ncb (last word only)                         0
   ======================================================  ============================================

``model.drm.expected_words`` gives the low and high bound word for every k, and a received word is correct when every
lane lies between the two. ``llr_out_first`` is high on word 0, ``llr_out_last`` on word W-1 (W is at least 2, so they
never fall on one word), and ``llr_out_tag`` carries the descriptor tag on every word.

Once ``llr_out_valid`` is high it stays high, and ``llr_out_data``, ``llr_out_first``, ``llr_out_last`` and
``llr_out_tag`` stay unchanged, until the word is taken. Only a core reset withdraws a word. ``llr_out_ready`` may
change in any cycle. Whenever ``llr_out_ready`` is high at two consecutive edges, a word taken at the first that is not
the codeblock's last is followed by the next word at the second, also right after a stall. The latency from the
last beat to the last word is bounded as the specification states (section Latency). Against release 1.1,
release 2.0 offers every word of a codeblock one core cycle later, because the drain's set-up takes a cycle more,
and sets its CB_DONE one core cycle later, because the drain's busy falls in the cycle after the last word's
handshake. Both stay within the bounds given here and in the specification. Release 4.0 moves no latency at any port
against release 3.1. Its banks hold 32-LLR words, but the drain still reads word 0 four core cycles after its start
and offers it three cycles later. Only the engine's rate differs, and with it the cycles in which ``llr_in_ready``
falls while the FIFO is full, and an ERROR response that a fabric reset meets after its first cycle now completes
(section Fabric reset).

Registers
=========

The slave decodes ``ahb_haddr[7:0]`` with bits 1:0 ignored. Fields not listed read 0 and ignore writes. In the
columns below, "fabric reset" and "core reset" say what each reset does to the field. A core reset acts on the
fabric domain once the fabric domain sees it.

.. table:: Register fields

   ======  ============  ======  ================================  =======  ============  =======================
   offset  name          access  field                             reset    fabric reset  core reset
   ======  ============  ======  ================================  =======  ============  =======================
   0x00    DESC_TAG_QM   RW      [7:0] tag, [11:8] Qm              0        cleared       kept
   0x04    DESC_E        RW      [16:0] E                          0        cleared       kept
   0x08    DESC_K0       RW      [13:0] k0                         0        cleared       kept
   0x0C    DESC_NCB      RW      [13:0] Ncb                        0        cleared       kept
   0x10    DESC_FILLER   RW      [13:0] start, [29:16] length      0        cleared       kept
   0x14    DESC_ZC       RW      [8:0] Zc                          0        cleared       kept
   0x18    PUSH          WO      any write pushes                  reads 0                
   0x20    STATUS        RO      [3:0] queue level                 live     kept          cleared
   0x20    STATUS        RO      [4] queue full                    live     kept          cleared
   0x20    STATUS        RO      [5] core ready                    live     kept          low until the sweep ends
   0x20    STATUS        RO      [6] busy                          live     low in reset  follows core
   0x24    EVENTS        RW1C    [0] CB_DONE                       0        cleared       kept
   0x24    EVENTS        RW1C    [1] DESC_REFUSED                  0        cleared       kept
   0x24    EVENTS        RW1C    [2] CB_DROPPED                    0        cleared       kept
   0x24    EVENTS        RW1C    [3] DESC_DROPPED                  0        cleared       kept
   0x24    EVENTS        RW1C    [4] CB_SHORT                      0        cleared       kept
   0x24    EVENTS        RW1C    [5] FLUSHED                       1        kept          set
   0x24    EVENTS        RW1C    [6] CB_LONG                       0        cleared       kept
   0x28    IRQ_ENABLE    RW      [6:0] as EVENTS                   0        cleared       kept
   0x2C    ERROR_TAG     RO      [7:0] codeblock tag               0        cleared       kept
   0x2C    ERROR_TAG     RO      [15:8] descriptor tag             0        cleared       kept
   0x30    CB_COUNT      RO      [15:0] drained codeblocks         0        cleared       cleared
   ======  ============  ======  ================================  =======  ============  =======================

FLUSHED reads 1 after power-up, because both resets are applied then. It is set in every ``fab_clk`` cycle in which
the fabric domain sees the core in reset, also during a fabric reset, and only a write of 1 clears it. A fabric reset
keeps the queue, so STATUS bits 3:0 and 4 keep their values, and it does not touch bit 5, which follows the core. Bit
6 is low during a fabric reset and in the first cycle after it ends, and follows the block's state from the next
cycle. No read completes during a fabric reset (section Fabric reset), so only a read held through the reset can see
bit 6 low in that first cycle.

Events
------

.. table:: Events

   ============  =====================================================  ==============================================
   event         set when                                               tag recorded
   ============  =====================================================  ==============================================
   CB_DONE       a codeblock's last word has been taken at the output   none (CB_COUNT counts it)
   DESC_REFUSED  a PUSH write of size 2 is answered ERROR, for any       none
                 reason
   CB_DROPPED    a first beat is older than the head descriptor         ERROR_TAG[7:0], the codeblock's tag
   DESC_DROPPED  the head descriptor is older than a first beat         ERROR_TAG[15:8], the descriptor's tag
   CB_SHORT      a first beat closes the current codeblock short        ERROR_TAG[7:0], the short codeblock's tag
   FLUSHED       the fabric domain sees the core in reset               none
   CB_LONG       a beat without ``llr_in_first`` follows a complete     ERROR_TAG[7:0], the long codeblock's tag
                 codeblock before the next first beat
   ============  =====================================================  ==============================================

CB_DONE is set in EVENTS, and CB_COUNT counts it, within 8 ``fab_clk`` cycles after the handshake of the codeblock's
last word. CB_DROPPED, DESC_DROPPED, CB_SHORT and CB_LONG are set no later than the CB_DONE of the codeblock bound
after them, and within 128 ``core_clk`` cycles plus 8 ``fab_clk`` cycles after the causing beat is accepted when no
other beat waits in the FIFO and, except for CB_SHORT, the queue is not empty. The causing beat is the first beat for
the first three and the first extra beat for CB_LONG. ERROR_TAG holds the tag of the last such event of its kind in
the order in which the core met them. DESC_REFUSED is set when the ERROR response of the push completes. Once the
fabric domain has reported every event, CB_COUNT equals the number of CB_DONE events since the later of the last core
reset and the last fabric reset, modulo 2\ :sup:`16`.

``sts_irq`` is high while any bit is set in both EVENTS and IRQ_ENABLE, one ``fab_clk`` cycle after the registers
show it. ``sts_busy`` equals STATUS bit 6. It is high while the queue is not empty or a codeblock is accumulating or
draining, as seen in the fabric domain within four ``fab_clk`` cycles, and after that until the events of that work
show. Beats that wait in the FIFO for a descriptor do not make the block busy. On an idle block ``sts_busy`` is high
from the ``fab_clk`` edge after the one that completes a PUSH, and from then on it stays high, without a low cycle,
until the last word of the last queued codeblock has been taken and its events show, through every pop that binds a
descriptor to a first beat and the bind after a dropped descriptor. Resets excepted: a fabric reset holds it low as
section Fabric reset says, and a core reset empties the queue.

These events of the work are covered: CB_DONE of every codeblock drained, CB_SHORT and CB_DROPPED, DESC_DROPPED of
every descriptor that a first beat drops (also on an idle block), and CB_LONG where the extra beat is accepted before
the codeblock's last word is taken at the output. ``sts_busy`` falls no earlier than the ``fab_clk`` edge after the
one at which EVENTS shows the last covered event, which is the edge at which ``sts_irq`` rises for it, and no later
than the fifth edge after it. A reader that samples ``sts_busy`` low therefore also sees ``sts_irq`` for any enabled
covered event, and a read that follows sees the events in EVENTS and the codeblocks counted in CB_COUNT. After the
last word, ``sts_busy`` falls at the seventh ``fab_clk`` edge after the fifth ``core_clk`` edge that follows the
last word's handshake (the eighth where the crossing takes its whole bound), and one edge later where a pop of a
dropped descriptor emptied the queue. An error event reported in the cycle in which CB_DONE would be (CB_LONG from an
extra beat one cycle before the last word, for example) moves CB_DONE and the core's busy one core cycle later, and
then the count starts from the sixth ``core_clk`` edge.

An extra beat that comes after the drain has ended finds the block idle. It raises CB_LONG, which can come at any
later time, and ``sts_busy`` stays low. The order holds outside the resets. Events of work lost to a core reset are
not reported, and ``sts_busy`` then falls as section Core reset says. A codeblock whose last word was taken in
the last 10 ns before edge R can still show CB_DONE, as late as the edge at which ``sts_busy`` falls, and its
``sts_irq`` then rises one edge after that fall. A fabric reset holds
``sts_busy`` low and restarts the hold from edge E, so work that ends within about 11 ns before edge E can show its
CB_DONE at edge E + 2 or E + 3 with ``sts_busy`` low.

CB_COUNT counts a codeblock no later than EVENTS shows its CB_DONE. Software and a parent's sequencer may wait for
``sts_busy`` or STATUS bit 6 to fall and then read EVENTS and CB_COUNT. Release 2.1 let ``sts_busy`` fall up to two
``fab_clk`` cycles before CB_DONE showed, so software that must also run on release 2.1 waits for CB_DONE or for
CB_COUNT to change instead.

AHB-Lite transfers
------------------

.. table:: Responses

   ===========================================  ===========  =====================================================
   access                                       wait states  response
   ===========================================  ===========  =====================================================
   IDLE or BUSY transfer                        0            OKAY, no effect
   ``ahb_hsize`` other than 2, any offset       0            ERROR, no effect
   read of a mapped register                    0            OKAY with its value
   read of PUSH or of an unmapped offset        0            OKAY with 0
   write of a RW register                       0            OKAY, the register takes ``ahb_hwdata``
   write of EVENTS                              0            OKAY, each bit written 1 is cleared
   write of a RO register or unmapped offset    0            OKAY, no effect
   write of PUSH, descriptor accepted           1            OKAY, the staged descriptor enters the queue
   write of PUSH, descriptor refused            1            ERROR, DESC_REFUSED set, the queue unchanged
   ===========================================  ===========  =====================================================

A push is refused when the staged descriptor breaks a rule of the specification (section Descriptors), when the
queue holds eight descriptors as seen in the fabric domain, or when the fabric domain sees the core in reset or in
its sweep (STATUS bit 5 low). The write data of a PUSH write is ignored.

The push is decided in its wait state. A wait state has ``ahb_hreadyout`` and ``ahb_hresp`` low. ERROR follows the
wait states and takes the two cycles of the protocol, ``ahb_hresp`` high with ``ahb_hreadyout`` low and then with
``ahb_hreadyout`` high, and ``ahb_hresp`` is low in every other cycle. An access held by a fabric reset waits longer
(section Fabric reset). ``ahb_hrdata`` is valid in the cycle in which a read's ``ahb_hreadyout`` is high and undefined
otherwise. Accesses take effect in bus order. A read returns the value after every earlier write, and a PUSH uses the
staging registers after every earlier write, including one in the directly preceding access. After a PUSH answered
OKAY, STATUS counts the new descriptor.

Requests that meet
==================

.. table:: Outcomes where requests meet on one address or resource

   ==========================================  ===================================================================
   case                                        outcome
   ==========================================  ===================================================================
   two streams, or one stream on a later       the order is free, and each lane lies within the order bounds
   pass, add into one position                 and is exact when they are equal
   back-to-back hit on one bank word           the second word takes the first one's sum by forwarding, so no
                                               contribution is lost and the result lies within the bounds
   drain and accumulation                      they use different macros and never meet
   push to a full queue                        ERROR, DESC_REFUSED, the queue unchanged
   push while the fabric domain sees the       ERROR, DESC_REFUSED
   core in reset or in its sweep
   push taken before the fabric domain sees    OKAY, then dropped with the queue, FLUSHED set
   a core reset
   push and a pop in the same cycle            both take effect, and the push is judged on the level that the
                                               fabric domain saw before the pop
   first beat with d in 1 to 127               head descriptor discarded (DESC_DROPPED), next head compared
   first beat with d in 128 to 255             codeblock dropped up to the next first beat (CB_DROPPED)
   first beat with the queue empty             waits in the FIFO with every later beat
   first beat before the current codeblock     CB_SHORT for the current codeblock, which is drained with its
   is complete                                 missing positions at 0, then the tag rule
   ``llr_out_ready`` low with a word valid     word and sideband held, and the drain, then the set swap, then the
                                               accumulation and finally ``llr_in_ready`` stall behind it
   an event and a write of 1 to its EVENTS     the event wins and the bit stays 1
   bit in the same cycle
   a write of 1 to FLUSHED while the core      FLUSHED stays 1
   is still seen in reset
   a read of EVENTS, STATUS, ERROR_TAG or      the read returns the value before or after the event, which is
   CB_COUNT in the cycle of an event or pop    never lost
   beats past a complete codeblock             discarded, CB_LONG once for that codeblock, whose output is
                                               unchanged
   a first beat right after extra beats        CB_LONG for the long codeblock, then the tag rule for the first
                                               beat
   CB_LONG and the same codeblock's CB_DONE    the order is free: CB_LONG follows the first extra beat whenever
                                               it arrives, before or after the drain, so a CB_DONE does not mean
                                               that the codeblock was not long
   CB_SHORT, CB_DROPPED and CB_LONG in quick   ERROR_TAG[7:0] ends with the tag of the later one in core order
   succession
   ==========================================  ===================================================================

Software that reads EVENTS and writes the value back to clear it loses no event that arrives after the read,
because a set wins over the clear. Two events of one kind between two reads show as one bit, and CB_COUNT counts the
CB_DONE events exactly.

Resets
======

For each reset, edge R is the first rising edge of its clock that samples the reset pin low and edge E the first that
samples it high again. Either reset must be low for at least 16 ``fab_clk`` cycles (40 ns).

Core reset
----------

.. table:: Core reset at the ports

   =========================  ============================================================================================
   port or state              behaviour
   =========================  ============================================================================================
   ``llr_in_ready``           low from the cycle after edge R through the 256 cycles of the sweep after edge E, and
                              high again in the 257th cycle after edge E
   beat taken at edge R       lost
   beats in the FIFO          lost
   first beats after E        beats are discarded until one with ``llr_in_first``, which is bound by the tag rule,
                              and raise no CB_LONG, even for a codeblock that was complete before edge R
   ``llr_out_valid``          low from the cycle after edge R until the sweep ends, and a word on offer is withdrawn
   codeblocks in the core     lost (the one accumulating, any waiting for a drain and the rest of the one draining,
                              which ends without ``llr_out_last``), and the first word after the reset carries
                              ``llr_out_first``
   descriptor queue           emptied, including pushes answered OKAY before the fabric domain sees the reset
   pushes                     ERROR with DESC_REFUSED from no later than 4 ``fab_clk`` cycles after edge R until STATUS
                              bit 5 is high again, which happens within 4 ``fab_clk`` cycles after the sweep ends
   FLUSHED                    set within 4 ``fab_clk`` cycles after edge R, and again in every cycle until the fabric
                              domain sees the reset end
   ``sts_busy``               low from no later than 6 ``fab_clk`` cycles after edge R until a descriptor is pushed
                              after STATUS bit 5 is high again, without the hold over the last events
   CB_COUNT                   reads 0 from no later than 4 ``fab_clk`` cycles after edge R, and in every cycle in
                              which the fabric domain sees the core in reset, with no value between the one before
                              the reset and 0
   other registers            kept, and the AHB port keeps working
   events                     an event of the last 10 ns before edge R may be lost, and lost codeblocks report none
   =========================  ============================================================================================

The first beat accepted after the sweep is handled normally. No descriptor that was pushed before STATUS bit 5 reads
high again after a core reset is ever bound.

Fabric reset
------------

.. table:: Fabric reset at the ports

   =====================================  ==========================================================================
   port or state                          behaviour
   =====================================  ==========================================================================
   ``ahb_hreadyout``                      low from the cycle after edge R until after edge E, with ``ahb_hresp``
                                          low, apart from an ERROR's second cycle in the cycle after edge R
   access completed at edge R             done, so a write takes effect and is then cleared with its register,
                                          and a PUSH stays in the queue
   ERROR whose first cycle is sampled     completed by its second cycle (``ahb_hresp`` and ``ahb_hreadyout`` high)
   at edge R                              in the cycle after edge R, with no effect
   other access in its data phase at      held and executed after edge E, from the start
   edge R
   address phase sampled at edges R to E  captured, held and executed after edge E, including one sampled at edge
                                          R + 1 as an ERROR's second cycle ends
   address phase sampled after edge E     normal
   registers                              as in the register table
   ``sts_irq``                            low from the cycle after edge R until an enabled event is set
   ``sts_busy``                           low from the cycle after edge R through the first cycle after edge E,
                                          and not held over events that show after edge E
   descriptor queue                       kept, including a push answered OKAY at edge R
   LLR ports and the core                 unaffected, no beat or codeblock is lost
   core events during the reset           lost, apart from FLUSHED, up to the first cycle after edge E: EVENTS
                                          and ERROR_TAG stay cleared through edge E + 1, so an event shows
                                          from edge E + 2, and CB_COUNT counts exactly the CB_DONE events shown
   =====================================  ==========================================================================

An access executed after the reset sees the cleared registers. A PUSH held through the reset is therefore refused,
because the staging registers read zero (E = 0), and answered ERROR. An access whose address phase is sampled in the
first cycle after the reset ends (edge E) is taken. The testbench must drive ``ahb_hready`` from an interconnect
model in which another slave can complete transfers, since a single slave with ``ahb_hready`` tied to
``ahb_hreadyout`` stretches the address phase and hides a lost access.

Both resets
-----------

Both resets together, in any order and overlap, give the union of the two tables. FLUSHED is set and stays set
after the fabric reset ends, even when the core reset began and ended inside the fabric reset.
