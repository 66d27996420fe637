module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // asynchronous assertion, release through two flops
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : second_stage;

  // This flop has no reset of its own, so its output is asserted and released only on clock edges.
  always_ff @(posedge clk) begin
    rst_sync_n <= second_stage;
  end

endmodule
