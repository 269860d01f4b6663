module mru_egress
  import mru_pkg::*;
  import mru_crc_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic clk_core,
  input  logic clk_cell,
  input  logic rst,
  input  logic cell_rst,
  input  logic [1:0] slot_phase,
  input  logic [1:0] port_index,

  input  logic egr_valid,
  input  logic egr_first,
  input  logic [2:0] egr_source,
  input  logic [63:0] egr_beat,
  output logic egr_credit,

  output logic [255:0] tx_data,
  output logic tx_valid,
  input  logic tx_credit
);

  localparam int DEPTH = EGRESS_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS:0] CREDIT_POSITIONS = (COUNT_BITS+1)'(2);
  localparam logic [1:0] LAST_PHASE = 2'd3;

  logic valid_q;
  logic first_q;
  logic [2:0] source_q;
  logic [63:0] beat_q;

  logic [63:0] staging [DEPTH][4];
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] fill_entry;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] credited;
  logic filling;
  logic [1:0] next_beat;
  logic [31:0] crc_state;
  logic [3:0] tx_count;

  logic last;
  logic land_first;
  logic land_next;
  logic allocate;
  logic write;
  logic [1:0] write_index;
  logic [DEPTH-1:0] write_entry;
  logic [63:0] write_beat;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic head_complete;
  logic depart;
  logic [COUNT_BITS:0] occupancy_landing;
  logic reserve;
  logic [COUNT_BITS:0] reserved_landing;
  logic credit;
  logic [255:0] head_cell;

  // pin registers
  always_ff @(posedge clk_core) begin
    source_q <= egr_source;
    beat_q <= egr_beat;
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= egr_valid;
      first_q <= egr_first;
    end
  end

  // departure at the cell edge that ends c3
  always_comb begin
    last = (slot_phase == LAST_PHASE);
    head_complete = !(filling && (occupancy == COUNT_BITS'(1)));
    depart = last && !rst && (reserved != '0) && head_complete;
  end

  // landing
  always_comb begin
    land_first = valid_q && first_q;
    land_next = valid_q && !first_q && filling;
    allocate = land_first && ((occupancy != FULL) || depart);
    write = allocate || land_next;
    write_index = first_q ? 2'd0 : next_beat;
    write_entry = first_q ? tail : fill_entry;
  end

  // header rewrite and crc regeneration
  always_comb begin
    write_beat = beat_q;
    if (write_index == 2'd0) begin
      write_beat[HDR_OUTPUT_LSB +: 3] = {port_index, 1'(LINK)};
      write_beat[HDR_INPUT_LSB +: 3] = source_q;
    end
    crc_start = (write_index == 2'd0) ? CRC_INIT : crc_state;
    crc_next = crc32_beat(crc_start, write_beat);
    if (write_index == 2'd3) begin
      write_beat[63:32] = ~crc32_tail(crc_state, beat_q[31:0]);
    end
  end

  // beats arrive back to back, so the running crc is taken every cycle
  always_ff @(posedge clk_core) begin
    crc_state <= crc_next;
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < 4; b++) begin
        if (write && write_entry[e] && (write_index == 2'(b))) begin
          staging[e][b] <= write_beat;
        end
      end
    end
  end

  // reservations and staging credits, counted from the head
  always_comb begin
    occupancy_landing = {1'b0, occupancy} + (COUNT_BITS+1)'(allocate);
    reserve = ({1'b0, reserved} < occupancy_landing) && (4'(reserved) < tx_count);
    reserved_landing = {1'b0, reserved} + (COUNT_BITS+1)'(reserve);
    credit = ({1'b0, credited} < reserved_landing) && ({1'b0, credited} < CREDIT_POSITIONS);
  end

  always_ff @(posedge clk_core) begin
    if (allocate) begin
      fill_entry <= tail;
    end
    if (rst) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      occupancy <= '0;
      reserved <= '0;
      credited <= '0;
      filling <= 1'b0;
      next_beat <= 2'd0;
      egr_credit <= 1'b0;
    end else begin
      if (allocate) begin
        tail <= (tail << 1) | (tail >> (DEPTH - 1));
      end
      if (depart) begin
        head <= (head << 1) | (head >> (DEPTH - 1));
      end
      occupancy <= occupancy + COUNT_BITS'(allocate) - COUNT_BITS'(depart);
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(depart);
      credited <= credited + COUNT_BITS'(credit) - COUNT_BITS'(depart);
      if (allocate) begin
        filling <= 1'b1;
        next_beat <= 2'd1;
      end else if (land_next) begin
        filling <= (next_beat != 2'd3);
        next_beat <= next_beat + 2'd1;
      end
      egr_credit <= credit;
    end
  end

  // the checks start once the reset has acted, because a random start state proves nothing
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (checks_armed && !rst) begin
      assert (!(land_first && (occupancy == FULL) && !depart)) else $error("staging overflow");
      assert (!(land_first && filling)) else $error("beat 0 before the previous copy is complete");
    end
  end

  // tx register
  always_comb begin
    head_cell = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head[e]) begin
        head_cell = head_cell | {staging[e][3], staging[e][2], staging[e][1], staging[e][0]};
      end
    end
  end

  always_ff @(posedge clk_cell) begin
    tx_data <= head_cell;
    if (cell_rst) begin
      tx_valid <= 1'b0;
      tx_count <= 4'd0;
    end else begin
      tx_valid <= depart;
      if (tx_credit && !depart && (tx_count != 4'(TX_CREDIT_MAX))) begin
        tx_count <= tx_count + 4'd1;
      end else if (!tx_credit && depart) begin
        tx_count <= tx_count - 4'd1;
      end
    end
  end

endmodule
