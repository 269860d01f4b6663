module mru_group_table (
  input  logic clk_core,
  input  logic cfg_rst,
  input  logic [1:0] slot_phase,

  input  logic lookup0_valid,
  input  logic [7:0] lookup0_address,
  input  logic lookup1_valid,
  input  logic [7:0] lookup1_address,
  output logic [31:0] lookup_data,

  input  logic cfg_request,
  input  logic cfg_write,
  input  logic [7:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  output logic cfg_done,
  output logic [31:0] cfg_rdata
);

  logic write_q;
  logic [7:0] address_q;
  logic [31:0] wdata_q;
  logic [3:0] wstrb_q;
  logic pending;
  logic active;

  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  // request registers
  always_ff @(posedge clk_core) begin
    if (cfg_request) begin
      write_q <= cfg_write;
      address_q <= cfg_address;
      wdata_q <= cfg_wdata;
      wstrb_q <= cfg_wstrb;
    end
  end

  // configuration access: read in c2, merged write in c3
  always_ff @(posedge clk_core) begin
    cfg_rdata <= sram_rdata;
    if (cfg_rst) begin
      pending <= 1'b0;
      active <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      pending <= cfg_request || (pending && (slot_phase != 2'd2));
      active <= pending && (slot_phase == 2'd2);
      cfg_done <= active;
    end
  end

  // port schedule
  // the write follows active rather than c3, so that a divider reset in c2 cannot lose a write that is reported done
  always_comb begin
    sram_we = active && write_q;
    sram_ce = 1'b0;
    sram_address = address_q;
    if (active) begin
      sram_ce = write_q;
    end else begin
      case (slot_phase)
        2'd0: begin
          sram_ce = lookup0_valid;
          sram_address = lookup0_address;
        end
        2'd1: begin
          sram_ce = lookup1_valid;
          sram_address = lookup1_address;
        end
        2'd2: begin
          sram_ce = pending;
        end
        default: begin
          sram_ce = 1'b0;
        end
      endcase
    end
    for (int k = 0; k < 4; k++) begin
      sram_wdata[8*k +: 8] = wstrb_q[k] ? wdata_q[8*k +: 8] : sram_rdata[8*k +: 8];
    end
    lookup_data = sram_rdata;
  end

  fakeram7_256x32 u_sram (
    .clk(clk_core),
    .ce_in(sram_ce),
    .we_in(sram_we),
    .addr_in(sram_address),
    .wd_in(sram_wdata),
    .rd_out(sram_rdata)
  );

endmodule
