// Latency and slot rate of the engine at other core counts.
`timescale 1ns/1ps

module hpe_num_cores_tb #(
  parameter int N = 5
);

  localparam int LATENCY = 192;
  localparam int HEADERS = 60;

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
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [7:0]   scan_out;

  hpe #(.NUM_CORES(N)) dut (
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

  hpe_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (5'd3),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  int     errors = 0;
  bit     run = 0;
  longint cycle = 0;
  longint accepted[$];
  longint left[$];
  int     sent = 0;
  int     beats_out = 0;

  function void fail(string message);
    errors++;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, message);
  endfunction

  always #(0.4165) clk = ~clk;

  initial begin
    #(2.9);
    forever #(5.0) ring_clk = ~ring_clk;
  end

  // SOURCE AND MONITORS
  // Single-beat headers are offered back to back; each carries its number in byte 0.
  always @(posedge clk) begin
    cycle++;
    if (in_tvalid && in_tready) begin
      accepted.push_back(cycle);
      sent++;
    end
    if (out_tvalid) begin
      if (!out_tlast || out_tkeep != 32'h0000_FFFF) fail("output beat is not one 16-byte beat");
      if (out_tdata[7:0] != 8'(left.size())) fail($sformatf("header %0d left as %0d", left.size(), out_tdata[7:0]));
      left.push_back(cycle);
    end
    in_tvalid <= run && sent < HEADERS;
    in_tdata <= {{30{8'hA5}}, 8'h08, 8'(sent)};
    in_tkeep <= 32'h0000_FFFF;
    in_tlast <= 1'b1;
  end

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit lost;
    ring.access(2'd1, addr, data, rdata, err, lost);
    if (err || lost) fail($sformatf("ring write to %h: err %b lost %b", addr, err, lost));
  endtask

  initial begin
    logic [31:0] data;
    bit          err;
    bit          lost;
    real         per_header;

    #(41.3) ring_rst_n = 1'b1;
    #(7.9) rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    for (int i = 0; i < 40; i++) begin
      ring.access(2'd0, 16'h0008, 32'h0, data, err, lost);
      if (!err && !lost) break;
    end
    if (data != {16'd0, 8'h01, 8'(N)}) fail($sformatf("INFO reads %h", data));

    // parse entry 0 ends the walk, the edit program is END, every core runs ECALL
    write(16'h1000, 32'h0000_0000);
    write(16'h1004, 32'h0000_707F);
    write(16'h2000, 32'h0000_0000);
    write(16'h2004, 32'h0000_0000);
    for (int c = 0; c < N; c++) write(16'(16'h4000 + 16'h800 * c), 32'h0000_0073);
    write(16'h0000, 32'h1);
    run = 1;

    fork
      begin
        while (left.size() < HEADERS) @(posedge clk);
      end
      begin
        #(50_000.0);
        fail("headers still missing after 50 us");
      end
    join_any
    repeat (10) @(posedge clk);

    for (int k = 0; k < HEADERS && k < left.size(); k++)
      if (left[k] - accepted[k] != LATENCY) fail($sformatf("header %0d left after %0d cycles", k, left[k] - accepted[k]));
    for (int k = 1; k < HEADERS; k++) begin
      longint gap;
      gap = accepted[k] - accepted[k - 1];
      if (gap != 128 / N && gap != (128 + N - 1) / N) fail($sformatf("headers %0d and %0d are %0d cycles apart", k - 1, k, gap));
    end
    per_header = real'(accepted[HEADERS - 1] - accepted[HEADERS - 1 - 2 * N]) / real'(2 * N);
    $display("N = %0d: %0d headers, latency %0d, %0.2f cycles per header over the last two frames",
             N, left.size(), left.size() != 0 ? left[0] - accepted[0] : -1, per_header);
    if (per_header != 128.0 / N) fail($sformatf("%0.2f cycles per header, not %0.2f", per_header, 128.0 / N));
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
