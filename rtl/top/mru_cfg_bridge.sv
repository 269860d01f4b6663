module mru_cfg_bridge
  import mru_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic cfg_rst,
  input  logic rst,
  input  logic [1:0] phase,


  input  logic request,
  input  logic request_write,
  input  logic [9:0] request_word,
  input  logic [31:0] request_wdata,
  input  logic [3:0] request_wstrb,
  output logic acknowledge,
  output logic [31:0] acknowledge_rdata,
  input  logic [5:0] gt_select,

  output logic [LINKS-1:0] inject_offer,
  output logic [DESC_BITS-1:0] inject_mask,
  output logic inject_single,
  output logic inject_double,
  input  logic [LINKS-1:0] inject_taken,

  input  logic [LINKS-1:0] overflow_drop,
  input  logic [LINKS-1:0] ecc_corrected,
  input  logic [LINKS-1:0] ecc_uncorrectable,

  output logic [PORTS-1:0] cfg_request,
  output logic cfg_write,
  output logic [7:0] cfg_address,
  output logic [31:0] cfg_wdata,
  output logic [3:0] cfg_wstrb,
  input  logic [PORTS-1:0] cfg_done,
  input  logic [PORTS-1:0][31:0] cfg_rdata,
  input  logic [PORTS-1:0][1:0] evt_crc,
  input  logic [PORTS-1:0][1:0] evt_class
);

  localparam logic [1:0] LAST_PHASE = 2'd3;

  // word addresses
  localparam logic [9:0] WORD_SLOT = 10'h001;
  localparam logic [9:0] WORD_ECC_INJECT = 10'h005;
  localparam logic [9:0] WORD_ECC_COUNT = 10'h010;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t state;
  logic operation_write;
  logic [9:0] operation_word;
  logic [31:0] operation_wdata;
  logic [3:0] operation_wstrb;
  logic [PORTS-1:0] pending;
  logic [1:0] read_port;
  logic [PORTS-1:0] targets;
  logic [PORTS-1:0] pending_left;
  logic register_write;
  logic [31:0] register_rdata;
  logic [11:0] slot;

  logic [PORTS-1:0] cfg_done_q;
  logic [PORTS-1:0][31:0] cfg_rdata_q;
  logic [LINKS-1:0] crc_event;
  logic [LINKS-1:0] class_event;
  logic [LINKS-1:0] overflow_event;
  logic [LINKS-1:0][15:0] crc_count;
  logic [LINKS-1:0][7:0] class_count;
  logic [LINKS-1:0][7:0] overflow_count;
  logic [3:0] link_clear [LINKS];
  logic [15:0] crc_kept [LINKS];
  logic [7:0] class_kept [LINKS];
  logic [7:0] overflow_kept [LINKS];
  logic [15:0] corrected_kept;
  logic [15:0] uncorrectable_kept;
  logic [3:0] corrected_sum;
  logic [3:0] uncorrectable_sum;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [3:0] ecc_clear;

  logic [2:0] inject_input;
  logic [5:0] inject_position;
  logic inject_pair;
  logic inject_armed;
  logic inject_write;
  logic inject_consumed;
  logic position_valid;
  logic [5:0] pair_position;
  logic [DESC_BITS-1:0] mask;

  function automatic logic [15:0] add16(input logic [15:0] value, input logic [3:0] increment);
    logic [16:0] sum;
    sum = 17'(value) + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [7:0] add8(input logic [7:0] value, input logic increment);
    return (value == 8'hFF) ? value : value + 8'(increment);
  endfunction

  function automatic logic [3:0] ones(input logic [LINKS-1:0] value);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < LINKS; i++) begin
      total = total + 4'(value[i]);
    end
    return total;
  endfunction

  // slot counter
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot <= 12'd0;
    end else if (phase == LAST_PHASE) begin
      slot <= slot + 12'd1;
    end
  end

  // partition pin registers
  always_ff @(posedge clk) begin
    cfg_rdata_q <= cfg_rdata;
    if (core_rst) begin
      cfg_done_q <= '0;
      crc_event <= '0;
      class_event <= '0;
      overflow_event <= '0;
      corrected_sum <= 4'd0;
      uncorrectable_sum <= 4'd0;
    end else begin
      cfg_done_q <= cfg_done;
      crc_event <= evt_crc;
      class_event <= evt_class;
      overflow_event <= overflow_drop;
      corrected_sum <= ones(ecc_corrected);
      uncorrectable_sum <= ones(ecc_uncorrectable);
    end
  end

  // requests from clk_cfg: level request, level acknowledge
  always_comb begin
    targets = operation_write ? gt_select[3:0] : PORTS'(1) << gt_select[5:4];
    pending_left = pending & ~cfg_done_q;
    register_write = (state == STATE_EXECUTE) && operation_write && !operation_word[9];
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && request && !acknowledge) begin
      operation_write <= request_write;
      operation_word <= request_word;
      operation_wdata <= request_wdata;
      operation_wstrb <= request_wstrb;
    end
  end

  // a group-table access is issued again after any data path reset, since a partition may lose it there
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
      pending <= '0;
      cfg_request <= '0;
    end else begin
      cfg_request <= '0;
      case (state)
        STATE_IDLE: begin
          if (request && !acknowledge) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          acknowledge_rdata <= register_rdata;
          if (operation_word[9]) begin
            state <= STATE_ISSUE;
          end else begin
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_ISSUE: begin
          if (!rst) begin
            cfg_request <= targets;
            pending <= targets;
            read_port <= gt_select[5:4];
            if (targets == '0) begin
              state <= STATE_ACKNOWLEDGE;
            end else begin
              state <= STATE_WAIT;
            end
          end
        end
        STATE_WAIT: begin
          if (!operation_write && cfg_done_q[read_port]) begin
            acknowledge_rdata <= cfg_rdata_q[read_port];
          end
          pending <= pending_left;
          if (rst) begin
            state <= STATE_ISSUE;
          end else if (pending_left == '0) begin
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_ACKNOWLEDGE: begin
          acknowledge <= 1'b1;
          if (acknowledge && !request) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // group-table request fields, shared by the partitions and held until the next access
  always_ff @(posedge clk) begin
    if ((state == STATE_ISSUE) && !rst) begin
      cfg_write <= operation_write;
      cfg_address <= operation_word[7:0];
      cfg_wdata <= operation_wdata;
      cfg_wstrb <= operation_wstrb;
    end
  end

  // register reads
  always_comb begin
    register_rdata = 32'h0;
    if (operation_word == WORD_SLOT) begin
      register_rdata = {20'h0, slot};
    end
    if (operation_word == WORD_ECC_INJECT) begin
      register_rdata = {inject_armed, 21'h0, inject_pair, inject_position, inject_input};
    end
    if (operation_word == WORD_ECC_COUNT) begin
      register_rdata = {uncorrectable_count, corrected_count};
    end
    for (int n = 0; n < LINKS; n++) begin
      if (operation_word == 10'(8 + n)) begin
        register_rdata = {overflow_count[n], class_count[n], crc_count[n]};
      end
    end
  end

  // error counters, cleared byte by byte on a write
  // an event in the cycle of a clear is counted after the clear, so none is lost
  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      link_clear[n] = 4'h0;
      if (register_write && (operation_word == 10'(8 + n))) begin
        link_clear[n] = operation_wstrb;
      end
      crc_kept[n] = crc_count[n];
      if (link_clear[n][0]) begin
        crc_kept[n][7:0] = 8'h00;
      end
      if (link_clear[n][1]) begin
        crc_kept[n][15:8] = 8'h00;
      end
      class_kept[n] = link_clear[n][2] ? 8'h00 : class_count[n];
      overflow_kept[n] = link_clear[n][3] ? 8'h00 : overflow_count[n];
    end
    ecc_clear = 4'h0;
    if (register_write && (operation_word == WORD_ECC_COUNT)) begin
      ecc_clear = operation_wstrb;
    end
    corrected_kept = corrected_count;
    uncorrectable_kept = uncorrectable_count;
    if (ecc_clear[0]) begin
      corrected_kept[7:0] = 8'h00;
    end
    if (ecc_clear[1]) begin
      corrected_kept[15:8] = 8'h00;
    end
    if (ecc_clear[2]) begin
      uncorrectable_kept[7:0] = 8'h00;
    end
    if (ecc_clear[3]) begin
      uncorrectable_kept[15:8] = 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int n = 0; n < LINKS; n++) begin
        crc_count[n] <= 16'h0;
        class_count[n] <= 8'h0;
        overflow_count[n] <= 8'h0;
      end
      corrected_count <= 16'h0;
      uncorrectable_count <= 16'h0;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        crc_count[n] <= add16(crc_kept[n], 4'(crc_event[n]));
        class_count[n] <= add8(class_kept[n], class_event[n]);
        overflow_count[n] <= add8(overflow_kept[n], overflow_event[n]);
      end
      corrected_count <= add16(corrected_kept, corrected_sum);
      uncorrectable_count <= add16(uncorrectable_kept, uncorrectable_sum);
    end
  end

  // descriptor error injection, kept on clk_core so that a write and a consumption in one cycle are ordered
  always_comb begin
    inject_write = register_write && (operation_word == WORD_ECC_INJECT);
    inject_consumed = (inject_taken != '0);
    position_valid = (inject_position < 6'(DESC_BITS));
    pair_position = (inject_position == 6'(DESC_BITS - 1)) ? 6'd0 : inject_position + 6'd1;
    mask = '0;
    for (int b = 0; b < DESC_BITS; b++) begin
      mask[b] = position_valid && ((inject_position == 6'(b)) || (inject_pair && (pair_position == 6'(b))));
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      inject_input <= 3'd0;
      inject_position <= 6'd0;
      inject_pair <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      if (inject_write && operation_wstrb[0]) begin
        inject_input <= operation_wdata[2:0];
        inject_position[4:0] <= operation_wdata[7:3];
      end
      if (inject_write && operation_wstrb[1]) begin
        inject_position[5] <= operation_wdata[8];
        inject_pair <= operation_wdata[9];
      end
      if (inject_write && operation_wstrb[3]) begin
        inject_armed <= operation_wdata[31];
      end else if (inject_consumed) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // the offer drops in the cycle the consumption is seen, before the armed bit clears
  always_ff @(posedge clk) begin
    inject_mask <= mask;
    if (core_rst || cfg_rst) begin
      inject_offer <= '0;
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end else begin
      for (int i = 0; i < LINKS; i++) begin
        inject_offer[i] <= inject_armed && !inject_consumed && (inject_input == 3'(i));
      end
      inject_single <= position_valid && !inject_pair;
      inject_double <= position_valid && inject_pair;
    end
  end

endmodule
