// Stand-in for the four-state check: the mask stream's valid flop has no reset
module sakata_gfd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  output logic        pix_tready,
  output logic [15:0] mask_tdata,
  output logic        mask_tvalid,
  output logic        mask_tuser,
  output logic        mask_tlast,
  input  logic        mask_tready,
  output logic [63:0] desc_tdata,
  output logic        desc_tvalid,
  output logic        desc_tuser,
  output logic        desc_tlast,
  input  logic        desc_tready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_strobe,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    mask_tvalid <= mask_tvalid & ~mask_tready;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
    end else begin
      ring_out <= ring_in;
    end
  end

  assign mask_tdata = '0;
  assign mask_tuser = 1'b0;
  assign mask_tlast = 1'b0;
  assign desc_tdata = '0;
  assign desc_tvalid = 1'b0;
  assign desc_tuser = 1'b0;
  assign desc_tlast = 1'b0;
  assign scan_out = '0;

endmodule
