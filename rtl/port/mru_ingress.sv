module mru_ingress
  import mru_pkg::*;
  import mru_crc_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic clk_core,
  input  logic clk_cell,
  input  logic rst,
  input  logic cell_rst,
  input  logic hold,
  input  logic [1:0] slot_phase,

  input  logic [255:0] rx_data,
  input  logic [1:0] rx_valid,

  output logic lookup_valid,
  output logic [7:0] lookup_address,
  input  logic [31:0] lookup_data,

  output logic ing_valid,
  output logic ing_first,
  output logic ing_class,
  output logic [63:0] ing_beat,
  output logic ing_keep,
  output logic [7:0] ing_fanout,
  output logic [9:0] ing_group,

  output logic evt_crc,
  output logic evt_class,
  output logic [1:0] drop
);

  localparam logic [1:0] FANOUT_PHASE = 2'(LINK + 1);
  localparam logic [1:0] LAST_PHASE = 2'd3;

  logic [255:0] rx_data_q;
  logic [1:0] rx_valid_q;
  logic cell_valid;
  logic last;
  logic one_hot;
  logic class_ok;
  logic [31:0] syndrome;
  logic crc_good;
  logic [7:0] fanout;
  logic keep;

  // rx register
  // a cell that meets the hold (data path in reset, or the first cell clock after it) is not accepted
  always_ff @(posedge clk_cell) begin
    rx_data_q <= rx_data;
    if (cell_rst || hold) begin
      rx_valid_q <= 2'b00;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  // header checks
  // no cell edge comes during a divider reset, so the rx register may still hold an older cell and the hold masks it
  always_comb begin
    cell_valid = (rx_valid_q != 2'b00) && !hold;
    last = (slot_phase == LAST_PHASE);
    one_hot = rx_valid_q[0] ^ rx_valid_q[1];
    class_ok = one_hot && (rx_data_q[HDR_CLASS_BIT] == rx_valid_q[1]);
    keep = crc_good && class_ok && (fanout != 8'h00);
  end

  // group-table lookup
  always_comb begin
    lookup_valid = cell_valid;
    lookup_address = rx_data_q[HDR_GROUP_LSB+9:HDR_GROUP_LSB+2];
  end

  always_ff @(posedge clk_core) begin
    if (slot_phase == FANOUT_PHASE) begin
      fanout <= lookup_data[8*rx_data_q[HDR_GROUP_LSB+1:HDR_GROUP_LSB] +: 8];
    end
  end

  // crc check, syndrome in c0 and verdict in c1
  always_ff @(posedge clk_core) begin
    syndrome <= crc32_cell(rx_data_q[CRC_LSB-1:0]) ^ rx_data_q[255:CRC_LSB];
    crc_good <= (syndrome == 32'h0);
  end

  // beats to the top
  always_ff @(posedge clk_core) begin
    ing_beat <= rx_data_q[64*slot_phase +: 64];
    ing_fanout <= fanout;
    ing_group <= rx_data_q[HDR_GROUP_LSB+9:HDR_GROUP_LSB];
    if (rst) begin
      ing_valid <= 1'b0;
      ing_first <= 1'b0;
      ing_class <= 1'b0;
      ing_keep <= 1'b0;
      evt_crc <= 1'b0;
      evt_class <= 1'b0;
    end else begin
      ing_valid <= cell_valid;
      ing_first <= cell_valid && (slot_phase == 2'd0);
      ing_class <= rx_valid_q[1];
      ing_keep <= cell_valid && last && keep;
      evt_crc <= cell_valid && last && !crc_good;
      evt_class <= cell_valid && last && crc_good && !class_ok;
    end
  end

  // a dropped cell of known class owes its rx credit at the coming cell edge
  always_comb begin
    drop = (cell_valid && last && one_hot && !keep) ? rx_valid_q : 2'b00;
  end

endmodule
