// AHB-Lite register slave, descriptor staging and push
//
// The address phase is captured at every edge with hready high, as the bus
// defines it, and that capture is not cleared by the fabric reset: an access
// that arrives during the reset waits with hreadyout low and runs once the
// reset has ended. Reads and plain writes take no wait state. A push takes one
// wait state, then OKAY or a two-cycle ERROR. A wrong hsize is answered with
// ERROR at any offset.
module ahb_regs
  import drm_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        fab_rst_pins,

  // Byte address bits, the SEQ flag of htrans and the top data bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        sts_irq,
  output logic        sts_busy,

  output logic        push_valid,
  output cb_desc_t    push_desc,
  input  logic        queue_full,
  input  logic [3:0]  queue_level,

  input  logic        fab_core_reset,
  input  logic        fab_core_busy,
  input  logic        fab_core_ready,
  input  logic        fab_cb_done,
  input  logic        fab_cb_dropped,
  input  logic        fab_desc_dropped,
  input  logic        fab_cb_short,
  input  logic        fab_cb_long,
  input  logic [7:0]  fab_cb_tag,
  input  logic [7:0]  fab_desc_tag,
  input  logic [15:0] fab_cb_count
);

  // Word offsets
  localparam logic [5:0] DESC_TAG_QM = 6'h00;
  localparam logic [5:0] DESC_E = 6'h01;
  localparam logic [5:0] DESC_K0 = 6'h02;
  localparam logic [5:0] DESC_NCB = 6'h03;
  localparam logic [5:0] DESC_FILLER = 6'h04;
  localparam logic [5:0] DESC_ZC = 6'h05;
  localparam logic [5:0] PUSH = 6'h06;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] EVENTS = 6'h09;
  localparam logic [5:0] IRQ_ENABLE = 6'h0A;
  localparam logic [5:0] ERROR_TAG = 6'h0B;
  localparam logic [5:0] CB_COUNT = 6'h0C;

  // Response phase, bit 0 is hreadyout and bit 1 is hresp
  localparam logic [1:0] PHASE_WAIT = 2'b00;
  localparam logic [1:0] PHASE_OKAY = 2'b01;
  localparam logic [1:0] PHASE_ERROR_FIRST = 2'b10;
  localparam logic [1:0] PHASE_ERROR_LAST = 2'b11;

  // Data phase, kept through the fabric reset
  logic access;
  logic access_write;
  logic [5:0] access_offset;
  logic access_size_ok;
  logic access_push;
  logic [1:0] phase;
  logic [1:0] phase_start;
  logic [1:0] phase_address;
  logic address_phase;
  logic address_size_ok;
  logic address_push;

  // Register write strobes
  logic write_done;
  logic write_tag_qm;
  logic write_e;
  logic write_k0;
  logic write_ncb;
  logic write_filler;
  logic write_zc;
  logic write_events;
  logic write_irq_enable;
  logic push_ok;
  logic push_taken;
  logic push_refused;

  // Staged descriptor
  logic [7:0] stage_tag;
  logic [3:0] stage_qm;
  logic [16:0] stage_e;
  logic [13:0] stage_k0;
  logic [13:0] stage_ncb;
  logic [13:0] stage_filler_start;
  logic [13:0] stage_filler_len;
  logic [8:0] stage_zc;
  logic stage_ok;

  // Range check terms
  logic qm_ok;
  logic e_multiple;
  logic [4:0] e_digit_sum;
  logic [2:0] e_digit_fold;
  logic e_by_three;
  logic [14:0] filler_end;

  // Status and events
  logic [4:0] events;
  logic flushed;
  logic cb_long_event;
  logic [6:0] irq_enable;
  logic [7:0] error_cb_tag;
  logic [7:0] error_desc_tag;
  logic [15:0] count_base;
  logic events_hold;
  logic events_clear;
  logic irq_q;
  logic busy_q;
  logic queued_q;
  logic busy_next;
  logic busy_hold1;
  logic busy_hold2_n;
  logic busy_hold3;
  logic busy_hold4_n;
  logic busy_held;
  logic core_ready;
  logic [31:0] status_word;
  logic [6:0] events_word;

  // Bus capture
  assign address_phase = ahb_hsel & ahb_htrans[1];
  assign address_size_ok = (ahb_hsize == 3'b010);
  assign address_push = ahb_hwrite & (ahb_haddr[7:2] == PUSH);

  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      access <= address_phase;
      access_write <= ahb_hwrite;
      access_offset <= ahb_haddr[7:2];
      access_size_ok <= address_size_ok;
      access_push <= address_push & address_size_ok;
    end
  end

  // First response phase of the captured access
  always_comb begin
    if (!access) begin
      phase_start = PHASE_OKAY;
    end
    else if (!access_size_ok) begin
      phase_start = PHASE_ERROR_FIRST;
    end
    else if (access_push) begin
      phase_start = PHASE_WAIT;
    end
    else begin
      phase_start = PHASE_OKAY;
    end
  end

  always_comb begin
    if (!address_phase) begin
      phase_address = PHASE_OKAY;
    end
    else if (!address_size_ok) begin
      phase_address = PHASE_ERROR_FIRST;
    end
    else if (address_push) begin
      phase_address = PHASE_WAIT;
    end
    else begin
      phase_address = PHASE_OKAY;
    end
  end

  // An access held by the fabric reset starts again from its first phase, so
  // a push decided just as the reset takes effect is judged again after it.
  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      phase <= phase_address;
    end
    else if (fab_rst) begin
      phase <= phase_start;
    end
    else begin
      case (phase)
        PHASE_WAIT: begin
          if (push_ok) begin
            phase <= PHASE_OKAY;
          end
          else begin
            phase <= PHASE_ERROR_FIRST;
          end
        end
        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_LAST;
        end
        default: begin
        end
      endcase
    end
  end

  // The output gates take the reset from a register copy of their own beside the pins, so that the reset's
  // fanout to the registers does not lie in the path to the pins. An ERROR whose first cycle met the reset's first
  // edge still gets its second cycle, which the protocol owes once the first was driven.
  assign ahb_hreadyout = phase[0] & (~fab_rst_pins | phase[1]);
  assign ahb_hresp = phase[1] & (~fab_rst_pins | phase[0]);

  // Push decision at the end of the wait state, refusal counted when its ERROR completes
  assign push_ok = stage_ok & ~queue_full & core_ready;
  assign push_refused = access_push & (phase == PHASE_ERROR_LAST) & ~fab_rst;

  // The push register is not cleared by the fabric reset, so that a push
  // answered OKAY in the cycle before the reset still reaches the queue. One
  // decided at the edge where the reset takes effect is held off instead.
  always_ff @(posedge fab_clk) begin
    push_taken <= ~ahb_hready & ~fab_rst & (phase == PHASE_WAIT) & push_ok;
  end

  assign push_valid = push_taken & ~fab_rst;

  assign push_desc.zc = stage_zc;
  assign push_desc.filler_len = stage_filler_len;
  assign push_desc.filler_start = stage_filler_start;
  assign push_desc.ncb = stage_ncb;
  assign push_desc.k0 = stage_k0;
  assign push_desc.qm = stage_qm;
  assign push_desc.e = stage_e;
  assign push_desc.tag = stage_tag;

  // Register writes complete in the cycle that shows OKAY
  assign write_done = access & access_write & (phase == PHASE_OKAY) & ~fab_rst;

  assign write_tag_qm = write_done & (access_offset == DESC_TAG_QM);
  assign write_e = write_done & (access_offset == DESC_E);
  assign write_k0 = write_done & (access_offset == DESC_K0);
  assign write_ncb = write_done & (access_offset == DESC_NCB);
  assign write_filler = write_done & (access_offset == DESC_FILLER);
  assign write_zc = write_done & (access_offset == DESC_ZC);
  assign write_events = write_done & (access_offset == EVENTS);
  assign write_irq_enable = write_done & (access_offset == IRQ_ENABLE);

  // Descriptor staging
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      stage_tag <= '0;
      stage_qm <= '0;
      stage_e <= '0;
      stage_k0 <= '0;
      stage_ncb <= '0;
      stage_filler_start <= '0;
      stage_filler_len <= '0;
      stage_zc <= '0;
    end
    else begin
      if (write_tag_qm) begin
        stage_tag <= ahb_hwdata[7:0];
        stage_qm <= ahb_hwdata[11:8];
      end
      if (write_e) begin
        stage_e <= ahb_hwdata[16:0];
      end
      if (write_k0) begin
        stage_k0 <= ahb_hwdata[13:0];
      end
      if (write_ncb) begin
        stage_ncb <= ahb_hwdata[13:0];
      end
      if (write_filler) begin
        stage_filler_start <= ahb_hwdata[13:0];
        stage_filler_len <= ahb_hwdata[29:16];
      end
      if (write_zc) begin
        stage_zc <= ahb_hwdata[8:0];
      end
    end
  end

  // E modulo 3 by its base-4 digits, folded twice
  assign e_digit_sum = 5'(stage_e[1:0]) + 5'(stage_e[3:2]) + 5'(stage_e[5:4]) + 5'(stage_e[7:6])
                     + 5'(stage_e[9:8]) + 5'(stage_e[11:10]) + 5'(stage_e[13:12]) + 5'(stage_e[15:14])
                     + 5'(stage_e[16]);
  assign e_digit_fold = 3'(e_digit_sum[1:0]) + 3'(e_digit_sum[3:2]) + 3'(e_digit_sum[4]);
  assign e_by_three = (e_digit_fold == 3'd0) | (e_digit_fold == 3'd3) | (e_digit_fold == 3'd6);

  // Range check
  always_comb begin
    case (stage_qm)
      4'd2: begin
        qm_ok = 1'b1;
        e_multiple = ~stage_e[0];
      end
      4'd4: begin
        qm_ok = 1'b1;
        e_multiple = (stage_e[1:0] == 2'd0);
      end
      4'd6: begin
        qm_ok = 1'b1;
        e_multiple = ~stage_e[0] & e_by_three;
      end
      4'd8: begin
        qm_ok = 1'b1;
        e_multiple = (stage_e[2:0] == 3'd0);
      end
      default: begin
        qm_ok = 1'b0;
        e_multiple = 1'b0;
      end
    endcase
  end

  assign filler_end = {1'b0, stage_filler_start} + {1'b0, stage_filler_len};

  assign stage_ok = qm_ok
                  & e_multiple
                  & (stage_e >= {13'd0, stage_qm})
                  & (stage_ncb >= 14'(NCB_EFF_MIN))
                  & (stage_ncb <= 14'(NCB_MAX))
                  & (stage_zc >= 9'd2)
                  & (stage_zc <= 9'(ZC_MAX))
                  & (stage_k0 < stage_ncb)
                  & (filler_end <= {1'b0, stage_ncb})
                  & ({1'b0, stage_ncb} >= {1'b0, stage_filler_len} + 15'(NCB_EFF_MIN));

  // Core state as seen here
  assign core_ready = fab_core_ready & ~fab_core_reset;

  // The core's events stay cleared for one cycle more after a fabric reset.
  // fab_cb_done lags fab_cb_count by a register, so without the extra cycle a
  // completion that count_base already holds would still set CB_DONE.
  always_ff @(posedge fab_clk) begin
    events_hold <= fab_rst;
  end

  assign events_clear = fab_rst | events_hold;

  // Events, set wins over a write-one-to-clear in the same cycle
  always_ff @(posedge fab_clk) begin
    if (events_clear) begin
      events <= '0;
      cb_long_event <= 1'b0;
    end
    else begin
      events[0] <= fab_cb_done | (events[0] & ~(write_events & ahb_hwdata[0]));
      events[1] <= push_refused | (events[1] & ~(write_events & ahb_hwdata[1]));
      events[2] <= fab_cb_dropped | (events[2] & ~(write_events & ahb_hwdata[2]));
      events[3] <= fab_desc_dropped | (events[3] & ~(write_events & ahb_hwdata[3]));
      events[4] <= fab_cb_short | (events[4] & ~(write_events & ahb_hwdata[4]));
      cb_long_event <= fab_cb_long | (cb_long_event & ~(write_events & ahb_hwdata[6]));
    end
  end

  // Flushed is kept through the fabric reset and set by the core reset even
  // during it, because it is the only record that the queue was emptied.
  always_ff @(posedge fab_clk) begin
    flushed <= fab_core_reset | (flushed & ~(write_events & ahb_hwdata[5]));
  end

  // CB_LONG came after FLUSHED and takes the next free bit
  assign events_word = {cb_long_event, flushed, events};

  // Status outputs, held low from the first cycle of a fabric reset
  assign sts_irq = irq_q & ~fab_rst_pins;
  assign sts_busy = busy_q & ~fab_rst_pins;

  // CB_COUNT starts from zero after either reset, so the count that the
  // fabric reset finds is kept as a base and subtracted. While the core is
  // seen in reset CB_COUNT reads 0, as the queue level does, because the base
  // and the count do not return to zero in the same cycle.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      count_base <= fab_cb_count;
    end
    else if (fab_core_reset) begin
      count_base <= '0;
    end
  end

  // Error tags
  always_ff @(posedge fab_clk) begin
    if (events_clear) begin
      error_cb_tag <= '0;
      error_desc_tag <= '0;
    end
    else begin
      if (fab_cb_dropped || fab_cb_short || fab_cb_long) begin
        error_cb_tag <= fab_cb_tag;
      end
      if (fab_desc_dropped) begin
        error_desc_tag <= fab_desc_tag;
      end
    end
  end

  // The core's busy can show here up to one cycle after the pop that empties
  // the queue, because it passes one core register more than the read pointer
  // and each crossing may take a full core period. The queue therefore keeps
  // busy high for one cycle after its level falls to zero.
  always_ff @(posedge fab_clk) begin
    queued_q <= (queue_level != 4'd0);
  end

  // Busy's sources: the queue level, its one-cycle hold and the core's busy, all cleared by a fabric reset
  assign busy_next = ~fab_rst & ((queue_level != 4'd0) | queued_q | fab_core_busy);

  // Busy is held four cycles more after its sources fall, so that the completion's count, which may reach this
  // side a cycle after the core's busy, has set its event and the interrupt before busy falls (specification,
  // section Release 2.2). The four stages alternate in polarity: each takes the inverted output of the one before,
  // as the flip-flops give it. The fabric's view of a core reset ends the hold at once. A fabric reset lasts at
  // least 16 cycles, so the stages are clear before it ends.
  always_ff @(posedge fab_clk) begin
    busy_hold1 <= busy_next;
    busy_hold2_n <= ~busy_hold1;
    busy_hold3 <= ~busy_hold2_n;
    busy_hold4_n <= ~busy_hold3;
  end

  assign busy_held = ~fab_core_reset & (busy_hold1 | ~busy_hold2_n | busy_hold3 | ~busy_hold4_n);

  // Control registers
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      irq_enable <= '0;
      irq_q <= 1'b0;
    end
    else begin
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[6:0];
      end
      irq_q <= |(events_word & irq_enable);
    end
  end

  // In a fabric reset busy_q may stay high for up to four cycles from the hold, but sts_busy and STATUS are held
  // low throughout the reset
  always_ff @(posedge fab_clk) begin
    busy_q <= busy_next | busy_held;
  end

  // Read data
  assign status_word = {25'd0, sts_busy, core_ready, queue_full, queue_level};

  always_comb begin
    ahb_hrdata = '0;
    if (access && !access_write) begin
      case (access_offset)
        DESC_TAG_QM: ahb_hrdata = {20'd0, stage_qm, stage_tag};
        DESC_E: ahb_hrdata = {15'd0, stage_e};
        DESC_K0: ahb_hrdata = {18'd0, stage_k0};
        DESC_NCB: ahb_hrdata = {18'd0, stage_ncb};
        DESC_FILLER: ahb_hrdata = {2'd0, stage_filler_len, 2'd0, stage_filler_start};
        DESC_ZC: ahb_hrdata = {23'd0, stage_zc};
        STATUS: ahb_hrdata = status_word;
        EVENTS: ahb_hrdata = {25'd0, events_word};
        IRQ_ENABLE: ahb_hrdata = {25'd0, irq_enable};
        ERROR_TAG: ahb_hrdata = {16'd0, error_desc_tag, error_cb_tag};
        CB_COUNT: ahb_hrdata = fab_core_reset ? 32'd0 : {16'd0, fab_cb_count - count_base};
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
