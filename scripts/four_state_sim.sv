// Four-state power-up check: no initial values, resets at their minimum length
`timescale 1ns / 1ps

module four_state_top;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic checking = 1'b0;
  int unknowns = 0;

  logic rd_ready;
  logic rd_credit_valid;
  logic [3:0] rd_credit_run;
  logic wr_valid;
  logic wr_eom;
  logic [511:0] wr_data;
  logic ring_so;
  logic [31:0] scan_out;

  rondavel_mrg dut (
    .clk(clk),
    .clk_ring(clk_ring),
    .clk_shift0(1'b0),
    .clk_shift1(1'b0),
    .clk_shift2(1'b0),
    .clk_shift3(1'b0),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out),
    .rd_valid(1'b0),
    .rd_ready(rd_ready),
    .rd_run(4'd0),
    .rd_eor(1'b0),
    .rd_data(512'd0),
    .rd_credit_valid(rd_credit_valid),
    .rd_credit_run(rd_credit_run),
    .wr_valid(wr_valid),
    .wr_ready(1'b0),
    .wr_eom(wr_eom),
    .wr_data(wr_data),
    .ring_si(1'b0),
    .ring_so(ring_so),
    .ring_shift(ring_shift),
    .ring_update(ring_update)
  );

  always #0.588 clk = ~clk;

  // The ring clock is offset so that its edges never meet a core edge.
  initial begin
    #3.373;
    forever #5.0 clk_ring = ~clk_ring;
  end

  task automatic report(input string name, input logic [3:0] value);
    if (^value === 1'bx) begin
      unknowns++;
      $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      report("rd_ready", {3'b000, rd_ready});
      report("rd_credit_valid", {3'b000, rd_credit_valid});
      report("rd_credit_run", rd_credit_run);
      report("wr_valid", {3'b000, wr_valid});
      report("wr_eom", {3'b000, wr_eom});
      report("ring_so", {3'b000, ring_so});
    end
  end

  // Both resets fall together and the ring reset lasts its minimum of 2 ring periods. At power-up
  // rst_n must stay low until the third ring edge after rst_ring_n falls, because the update request
  // is unknown until the ring reset clears it there. We release rst_n at the next falling clk edge,
  // or at +core_release_ns if it is given. Once the ring takes operations we write the status into
  // the ring and shift it out, so that the synchronized status bits reach ring_so.
  real core_release_ns = -1.0;

  initial begin
    void'($value$plusargs("core_release_ns=%f", core_release_ns));
    fork
      begin
        if (core_release_ns >= 0.0) #(core_release_ns);
        else begin
          repeat (3) @(posedge clk_ring);
          @(negedge clk);
        end
        rst_n = 1'b1;
        $display("core reset released at %0.3f ns", $realtime);
      end
      #20.0 rst_ring_n = 1'b1;
    join
    repeat (2) @(posedge clk_ring);
    #1.0;
    checking = 1'b1;
    ring_update = 1'b1;
    @(posedge clk_ring);
    #1.0;
    ring_update = 1'b0;
    ring_shift = 1'b1;
    repeat (4) @(posedge clk_ring);
    #1.0;
    ring_shift = 1'b0;
    repeat (100) @(posedge clk);
    #0.1;
    if (unknowns == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d unknown samples", unknowns);
    $finish;
  end

endmodule
