// Every port of the block at both clock edges, for comparing two copies of the RTL under one bench

module port_record (
  input logic         clk,
  input logic         rst_n,
  input logic         mbr_tvalid,
  input logic         mbr_tready,
  input logic [255:0] mbr_tdata,
  input logic [15:0]  mbr_tuser,
  input logic         mbr_tlast,
  input logic         hw_tvalid,
  input logic         hw_tready,
  input logic [255:0] hw_tdata,
  input logic [15:0]  hw_tuser,
  input logic         hw_tlast,
  input logic         eg_tvalid,
  input logic         eg_tready,
  input logic [255:0] eg_tdata,
  input logic [15:0]  eg_tuser,
  input logic         eg_tlast,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  string path;
  int file = 0;
  longint edges = 0;

  initial begin
    if ($value$plusargs("port_record=%s", path)) begin
      file = $fopen(path, "w");
    end
  end

  // Written at the end of each edge's time step, with the registers' new values
  always @(posedge clk or negedge clk) begin
    edges++;
    if (file != 0) begin
      $fstrobe(file, "%0d %b %b %b %h %h %b %b %h %h %b %b %b %b %b %h %h %b %b %h %h", edges, clk, rst_n,
               mbr_tvalid, mbr_tdata, mbr_tuser, mbr_tlast, hw_tvalid, hw_tdata, hw_tuser, hw_tlast,
               eg_tready, mbr_tready, hw_tready, eg_tvalid, eg_tdata, eg_tuser, eg_tlast, scan_en,
               scan_in, scan_out);
    end
  end

endmodule

bind askim_rre port_record u_port_record (.*);
