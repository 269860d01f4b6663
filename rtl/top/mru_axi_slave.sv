module mru_axi_slave
  import mru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  output logic [CLASSES-1:0][3:0] age_shift,
  output logic [5:0] gt_select,

  output logic request,
  output logic request_write,
  output logic [9:0] request_word,
  output logic [31:0] request_wdata,
  output logic [3:0] request_wstrb,
  input  logic acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_SLOT = 10'h001;
  localparam logic [9:0] WORD_AGE_SHIFT = 10'h004;
  localparam logic [9:0] WORD_ECC_INJECT = 10'h005;
  localparam logic [9:0] WORD_GT_SELECT = 10'h006;
  localparam logic [9:0] WORD_ECC_COUNT = 10'h010;

  localparam logic [3:0] AGE_SHIFT_RESET = 4'd4;
  localparam logic [5:0] GT_SELECT_RESET = 6'h0F;

  typedef enum logic [1:0] {
    TARGET_NONE,
    TARGET_LOCAL,
    TARGET_CORE
  } target_t;

  // the group table window and the registers kept on clk_core go to the bridge
  function automatic target_t target(input logic [9:0] word);
    if (word[9:8] == 2'b10) begin
      return TARGET_CORE;
    end
    if ((word == WORD_ID) || (word == WORD_AGE_SHIFT) || (word == WORD_GT_SELECT)) begin
      return TARGET_LOCAL;
    end
    if ((word == WORD_SLOT) || (word == WORD_ECC_INJECT) || (word == WORD_ECC_COUNT) || (word[9:3] == 7'h01)) begin
      return TARGET_CORE;
    end
    return TARGET_NONE;
  endfunction

  function automatic logic [3:0] clamp_shift(input logic [3:0] value);
    return (value > 4'(MAX_AGE_SHIFT)) ? 4'(MAX_AGE_SHIFT) : value;
  endfunction

  logic blocked;
  logic aw_full;
  logic [9:0] aw_word;
  logic w_full;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic ar_full;
  logic [9:0] ar_word;
  logic operation_busy;
  logic operation_write;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_finish;
  logic read_finish;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic write_waiting;
  logic read_waiting;
  logic start_write;
  logic start_read;
  target_t start_target;
  logic core_done;
  logic [31:0] local_rdata;

  // handshakes
  // ready is low while either reset is in force, and a transfer already held waits for the bridge
  always_comb begin
    blocked = !rst_n || core_rst;
    aw_take = s_axi_awvalid && s_axi_awready;
    w_take = s_axi_wvalid && s_axi_wready;
    ar_take = s_axi_arvalid && s_axi_arready;
    write_finish = s_axi_bvalid && s_axi_bready;
    read_finish = s_axi_rvalid && s_axi_rready;
    aw_full_next = aw_full ? !write_finish : aw_take;
    w_full_next = w_full ? !write_finish : w_take;
    ar_full_next = ar_full ? !read_finish : ar_take;
  end

  // one operation at a time, a waiting write ahead of a waiting read
  always_comb begin
    write_waiting = aw_full && w_full && !s_axi_bvalid;
    read_waiting = ar_full && !s_axi_rvalid;
    start_write = !operation_busy && write_waiting;
    start_read = !operation_busy && !write_waiting && read_waiting;
    start_target = target(start_write ? aw_word : ar_word);
    core_done = operation_busy && request && acknowledge;
  end

  always_comb begin
    case (ar_word)
      WORD_ID: local_rdata = MRU_ID;
      WORD_AGE_SHIFT: local_rdata = {20'h0, age_shift[1], 4'h0, age_shift[0]};
      WORD_GT_SELECT: local_rdata = {26'h0, gt_select};
      default: local_rdata = 32'h0;
    endcase
  end

  // channel registers
  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      s_axi_awready <= !blocked && !aw_full_next;
      s_axi_wready <= !blocked && !w_full_next;
      s_axi_arready <= !blocked && !ar_full_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  // responses and the bridge request
  // a new request is raised only once the previous acknowledge has fallen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'h0;
      operation_busy <= 1'b0;
      operation_write <= 1'b0;
      request <= 1'b0;
    end else begin
      if (write_finish) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_finish) begin
        s_axi_rvalid <= 1'b0;
      end

      if (start_write || start_read) begin
        operation_write <= start_write;
        case (start_target)
          TARGET_CORE: begin
            operation_busy <= 1'b1;
          end
          TARGET_LOCAL: begin
            if (start_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESP_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= RESP_OKAY;
              s_axi_rdata <= local_rdata;
            end
          end
          default: begin
            if (start_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESP_SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= RESP_SLVERR;
              s_axi_rdata <= 32'h0;
            end
          end
        endcase
      end

      if (operation_busy && !request && !acknowledge) begin
        request <= 1'b1;
      end

      if (core_done) begin
        request <= 1'b0;
        operation_busy <= 1'b0;
        if (operation_write) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= RESP_OKAY;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= RESP_OKAY;
          s_axi_rdata <= acknowledge_rdata;
        end
      end
    end
  end

  // request fields, held until the acknowledge
  always_ff @(posedge clk) begin
    if ((start_write || start_read) && (start_target == TARGET_CORE)) begin
      request_write <= start_write;
      request_word <= start_write ? aw_word : ar_word;
      request_wdata <= w_data;
      request_wstrb <= start_write ? w_strb : 4'h0;
    end
  end

  // registers on clk_cfg
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_shift <= {AGE_SHIFT_RESET, AGE_SHIFT_RESET};
      gt_select <= GT_SELECT_RESET;
    end else if (start_write && (start_target == TARGET_LOCAL)) begin
      if ((aw_word == WORD_AGE_SHIFT) && w_strb[0]) begin
        age_shift[0] <= clamp_shift(w_data[3:0]);
      end
      if ((aw_word == WORD_AGE_SHIFT) && w_strb[1]) begin
        age_shift[1] <= clamp_shift(w_data[11:8]);
      end
      if ((aw_word == WORD_GT_SELECT) && w_strb[0]) begin
        gt_select <= w_data[5:0];
      end
    end
  end

endmodule
