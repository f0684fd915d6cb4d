// The egress read data register at each rising edge, beside the port record

module read_data_record (
  input logic         clk,
  input logic         rd_valid_q,
  input logic [255:0] rd_data_q
);

  string path;
  int file = 0;

  initial begin
    if ($value$plusargs("read_data_record=%s", path)) begin
      file = $fopen(path, "w");
    end
  end

  always @(posedge clk) begin
    if (file != 0) begin
      $fstrobe(file, "%b %h", rd_valid_q, rd_data_q);
    end
  end

endmodule

bind rre_egress read_data_record u_read_data_record (
  .clk        (clk),
  .rd_valid_q (rd_valid_q),
  .rd_data_q  (rd_data_q)
);
