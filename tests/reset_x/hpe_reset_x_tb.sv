// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns/1ps
module hpe_reset_x_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [255:0] in_tdata = '0;
  logic [31:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [63:0]  in_meta = '0;
  logic         out_tvalid;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic [63:0]  out_meta;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [7:0]   scan_out;
  int           errors = 0;
  int           clk_cycles = 0;

  always #0.4165 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  hpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_meta        (in_meta),
    .out_tvalid     (out_tvalid),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_meta       (out_meta),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (5'd3),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CHECKS AFTER RESET
  // Reset release takes up to three cycles of each clock to act.
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (rst_n && clk_cycles > 40) begin
      if ($isunknown({in_tready, out_tvalid, out_tlast})) begin
        errors++;
        $display("unknown clk-domain control output at %0t: in_tready=%b out_tvalid=%b out_tlast=%b",
                 $time, in_tready, out_tvalid, out_tlast);
      end
      if (out_tvalid === 1'b0 && $isunknown({out_tdata, out_tkeep, out_meta})) begin
        errors++;
        $display("unknown egress data while out_tvalid is low at %0t", $time);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && $time > 100.0) begin
      if ($isunknown({ring_out_valid, scan_out})) begin
        errors++;
        $display("unknown ring-domain control output at %0t: ring_out_valid=%b", $time, ring_out_valid);
      end
    end
  end

  // STIMULUS
  // The design's assertions are held off until reset has reached every
  // register, since they read unknown state before that.
  initial begin
    $assertoff;
    #30.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #40.0;
    $asserton;
    #1000.0;
    if (errors != 0) begin
      $error("RESET X CHECK FAIL: %0d unknown outputs", errors);
    end else begin
      $display("RESET X CHECK PASS");
    end
    $finish;
  end

endmodule
