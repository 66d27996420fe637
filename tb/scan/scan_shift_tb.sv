module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // both clocks at the 40 ns shift period
  always #20 clk = ~clk;

`ifdef TOP
  primula_enc dut (
    .clk_core     (clk),
    .clk_reg      (clk),
    .rst_core_n   (1'b1),
    .rst_reg_n    (1'b1),
    .adc_valid    (1'b0),
    .adc_sin0     (14'd0),
    .adc_cos0     (14'd0),
    .adc_sin1     (14'd0),
    .adc_cos1     (14'd0),
    .adc_sin2     (14'd0),
    .adc_cos2     (14'd0),
    .adc_sin3     (14'd0),
    .adc_cos3     (14'd0),
    .pos_valid    (),
    .pos_position (),
    .pos_velocity (),
    .pos_status   (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  track_tile dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .adc_valid    (1'b0),
    .adc_sin      (14'd0),
    .adc_cos      (14'd0),
    .trk_valid    (),
    .trk_angle    (),
    .trk_velocity (),
    .trk_residual (),
    .trk_status   (),
    .cor_valid    (1'b0),
    .cor_angle    (16'd0),
    .cfg_write    (1'b0),
    .cfg_addr     (6'd0),
    .cfg_wdata    (32'd0),
    .cfg_rdata    (),
    .proj_cycles  (6'd0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + WINDOW];
  logic observed [CHAINS][MAX_LENGTH + WINDOW];

  // shortest shift that reproduces the observed window, 0 if none does
  function automatic int found_length(int chain, int cycles);
    for (int shift = 1; shift < cycles - WINDOW / 2; shift++) begin
      bit match = 1'b1;
      for (int n = shift; n < cycles && match; n++) begin
        match = observed[chain][n] === pattern[chain][n - shift];
      end
      if (match) return shift;
    end
    return 0;
  endfunction

  initial begin
    int cycles = 0;
    int failures = 0;
    string lengths = "";

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + WINDOW > cycles) cycles = length[chain] + WINDOW;
    end
    foreach (pattern[chain, n]) pattern[chain][n] = 1'($urandom);

    // inputs change on the falling edge, outputs are sampled just before
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
        scan_in[chain] = pattern[chain][n];
      end
    end

    // after n rising edges the chain shows the bit shifted in length edges earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = 0;
      for (int n = length[chain]; n < cycles; n++) begin
        if (observed[chain][n] !== pattern[chain][n - length[chain]]) errors++;
      end
      lengths = {lengths, $sformatf(" %0d", length[chain])};
      if (errors != 0) begin
        failures++;
        $display("chain %0d: %0d of %0d bits wrong after %0d shifts, pattern found at %0d shifts",
                 chain, errors, cycles - length[chain], length[chain], found_length(chain, cycles));
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains intact, lengths%s, %0d shifts each", CHAINS, lengths, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken, expected lengths%s", failures, CHAINS, lengths);
    end
    $finish;
  end

endmodule
