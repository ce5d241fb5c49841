// Stand-in for the scan flush check: nine chains of three flops, and chain 2 inverts its middle bit
module sakata_gfd (clk, rst_n, pix_tdata, pix_tvalid, pix_tuser, pix_tlast, pix_tready, mask_tdata, mask_tvalid,
  mask_tuser, mask_tlast, mask_tready, desc_tdata, desc_tvalid, desc_tuser, desc_tlast, desc_tready, ring_clk,
  ring_rst_n, ring_in, ring_strobe, ring_out, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input [39:0] pix_tdata;
  input pix_tvalid;
  input pix_tuser;
  input pix_tlast;
  output pix_tready;
  output [15:0] mask_tdata;
  output mask_tvalid;
  output mask_tuser;
  output mask_tlast;
  input mask_tready;
  output [63:0] desc_tdata;
  output desc_tvalid;
  output desc_tuser;
  output desc_tlast;
  input desc_tready;
  input ring_clk;
  input ring_rst_n;
  input ring_in;
  input ring_strobe;
  output ring_out;
  input scan_en;
  input scan_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;

  reg [2:0] chain [0:8];

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_core
      always @(posedge clk) begin
        if (scan_en) begin
          chain[i] <= {chain[i][1] ^ (i == 2), chain[i][0], scan_in[i]};
        end
      end
    end
  endgenerate

  always @(posedge ring_clk) begin
    if (scan_en) begin
      chain[8] <= {chain[8][1:0], scan_in[8]};
    end
  end

  assign scan_out = {chain[8][2], chain[7][2], chain[6][2], chain[5][2], chain[4][2], chain[3][2], chain[2][2],
    chain[1][2], chain[0][2]};
  assign pix_tready = 1'b0;
  assign mask_tdata = 16'h0;
  assign mask_tvalid = 1'b0;
  assign mask_tuser = 1'b0;
  assign mask_tlast = 1'b0;
  assign desc_tdata = 64'h0;
  assign desc_tvalid = 1'b0;
  assign desc_tuser = 1'b0;
  assign desc_tlast = 1'b0;
  assign ring_out = 1'b0;

endmodule
