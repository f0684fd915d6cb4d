// Replay of a counterexample's inputs, one line per frame, with every output written per frame

`timescale 1ns/1ps

module mutant_replay_tb;

  logic         clk;
  logic         rst_n;
  logic         mbr_tvalid;
  logic         mbr_tready;
  logic [255:0] mbr_tdata;
  logic [15:0]  mbr_tuser;
  logic         mbr_tlast;
  logic         hw_tvalid;
  logic         hw_tready;
  logic [255:0] hw_tdata;
  logic [15:0]  hw_tuser;
  logic         hw_tlast;
  logic         eg_tvalid;
  logic         eg_tready;
  logic [255:0] eg_tdata;
  logic [15:0]  eg_tuser;
  logic         eg_tlast;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  askim_rre dut (.*);

  initial begin
    string vector_path;
    string output_path;
    string internal_path;
    string line;
    int vectors;
    int outputs;
    int internals;
    int fields;
    int frame;
    logic         clock_next;
    logic         rst_n_next;
    logic         mbr_tvalid_next;
    logic [255:0] mbr_tdata_next;
    logic [15:0]  mbr_tuser_next;
    logic         mbr_tlast_next;
    logic         hw_tvalid_next;
    logic [255:0] hw_tdata_next;
    logic [15:0]  hw_tuser_next;
    logic         hw_tlast_next;
    logic         eg_tready_next;
    logic         scan_en_next;
    logic [7:0]   scan_in_next;

    internals = 0;
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("outputs=%s", output_path)) begin
      $display("REPLAY FAIL: +vectors=FILE and +outputs=FILE are required");
      $finish;
    end
    vectors = $fopen(vector_path, "r");
    outputs = $fopen(output_path, "w");
    if (vectors == 0 || outputs == 0) begin
      $display("REPLAY FAIL: cannot open %s or %s", vector_path, output_path);
      $finish;
    end

    // The read data register and its readers, to see what the egress took and when
    if ($value$plusargs("internal=%s", internal_path)) begin
      internals = $fopen(internal_path, "w");
    end

    frame = 0;

    // Each line is one frame and gives the clock with the other inputs. The clock moves
    // first, so that a rising edge samples the inputs of the frame before.
    while ($fgets(line, vectors) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h", clock_next, rst_n_next,
                       mbr_tvalid_next, mbr_tdata_next, mbr_tuser_next, mbr_tlast_next,
                       hw_tvalid_next, hw_tdata_next, hw_tuser_next, hw_tlast_next,
                       eg_tready_next, scan_en_next, scan_in_next);
      if (fields != 13) begin
        $display("REPLAY FAIL: line of frame %0d has %0d fields", frame, fields);
        $finish;
      end
      clk = clock_next;
      #0.1;
      rst_n = rst_n_next;
      mbr_tvalid = mbr_tvalid_next;
      mbr_tdata = mbr_tdata_next;
      mbr_tuser = mbr_tuser_next;
      mbr_tlast = mbr_tlast_next;
      hw_tvalid = hw_tvalid_next;
      hw_tdata = hw_tdata_next;
      hw_tuser = hw_tuser_next;
      hw_tlast = hw_tlast_next;
      eg_tready = eg_tready_next;
      scan_en = scan_en_next;
      scan_in = scan_in_next;
      #0.4;
      $fdisplay(outputs, "%0d %h %h %h %h %h %h %h", frame, mbr_tready, hw_tready, eg_tvalid,
                eg_tdata, eg_tuser, eg_tlast, scan_out);
      if (internals != 0) begin
        $fdisplay(internals, "%0d %h %h %h %h %h %h", frame, clk, dut.u_egress.rd_valid,
                  dut.u_egress.rd_valid_q, dut.u_egress.crc_beat_valid, dut.u_egress.fill_entry,
                  dut.u_egress.rd_data_q);
      end
      #0.5;
      frame++;
    end

    $fclose(outputs);
    if (internals != 0) begin
      $fclose(internals);
    end
    $display("REPLAY DONE: %0d frames", frame);
    $finish;
  end

endmodule
