//------------------------------------------------------------------------------
// tb_fp_scale_int.sv  Unit testbench of fp_scale_int against model vectors
//------------------------------------------------------------------------------
module tb_fp_scale_int #(
  parameter int EXP_BITS = 8,
  parameter int MAN_BITS = 23
);

  localparam int          WIDTH        = 1 + EXP_BITS + MAN_BITS;
  localparam int          RESULT_WIDTH = WIDTH;
  localparam int          LATENCY      = fp_pkg::LATENCY_SCALE_INT;
  localparam int          FIELDS       = 3;
  localparam int          MAX_VECTORS  = 65536;
  localparam logic [35:0] EMPTY        = 36'hF_0000_0000;

  logic             clk      = 1'b0;
  logic             rst_n    = 1'b0;
  logic             valid_in = 1'b0;
  logic [6:0]       count    = '0;
  logic [WIDTH-1:0] a        = '0;
  logic [WIDTH-1:0] result;

  fp_scale_int #(
    .EXP_BITS (EXP_BITS),
    .MAN_BITS (MAN_BITS)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid_in (valid_in),
    .count    (count),
    .a        (a),
    .result   (result)
  );

  always #5 clk = !clk;

  //----------------------------------------------------------------------------
  // Vectors
  //----------------------------------------------------------------------------
  logic [35:0] words [FIELDS*MAX_VECTORS];
  string       path;
  int          vector_count;

  initial begin
    for (int index = 0; index < FIELDS * MAX_VECTORS; index++) begin
      words[index] = EMPTY;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, words);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && words[FIELDS * vector_count] != EMPTY) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  //----------------------------------------------------------------------------
  // Drive and check
  //----------------------------------------------------------------------------
  int               in_flight [$];
  int               passed;
  int               failed;
  int               next_vector;
  logic             reset_done;
  logic [RESULT_WIDTH-1:0] held;

  // An idle slot must leave the previous result in place
  task automatic check_result();
    int               checked;
    logic [RESULT_WIDTH-1:0] expected;
    checked  = in_flight.pop_front();
    expected = (checked >= 0) ? words[FIELDS * checked + 2][RESULT_WIDTH-1:0] : held;
    if (checked < 0 && held === 'x) begin
      return;
    end
    if (result === expected) begin
      passed += (checked >= 0) ? 1 : 0;
    end else begin
      failed++;
      if (failed <= 10) begin
        if (checked >= 0) begin
          $display("MISMATCH vector %0d: count=%0d a=%h result=%h expected=%h", checked,
                   words[FIELDS * checked][6:0], words[FIELDS * checked + 1][WIDTH-1:0],
                   result, expected);
        end else begin
          $display("MISMATCH idle slot: result=%h held=%h", result, expected);
        end
      end
    end
    held = result;
  endtask

  initial begin
    passed      = 0;
    failed      = 0;
    next_vector = 0;
    reset_done  = 1'b0;
    held        = 'x;
    repeat (LATENCY) in_flight.push_back(-1);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (next_vector < vector_count) begin
      @(negedge clk);
      check_result();
      rst_n = 1'b1;

      // One reset halfway: vectors still in the valid chain are lost, so
      // they are sent again from the cycle after the reset
      if (!reset_done && next_vector == vector_count / 2) begin
        reset_done = 1'b1;
        rst_n      = 1'b0;
        valid_in   = 1'b0;
        for (int slot = in_flight.size() - 1; slot >= 1; slot--) begin
          if (in_flight[slot] >= 0) begin
            next_vector     = in_flight[slot];
            in_flight[slot] = -1;
          end
        end
        in_flight.push_back(-1);
        continue;
      end

      // One idle cycle in eight exercises the clock gates
      if ($urandom_range(7) != 0) begin
        valid_in = 1'b1;
        count    = words[FIELDS * next_vector][6:0];
        a        = words[FIELDS * next_vector + 1][WIDTH-1:0];
        in_flight.push_back(next_vector);
        next_vector++;
      end else begin
        valid_in = 1'b0;
        count    = '1;
        a        = '1;
        in_flight.push_back(-1);
      end
    end

    repeat (LATENCY) begin
      @(negedge clk);
      check_result();
      valid_in = 1'b0;
      in_flight.push_back(-1);
    end

    $display("tb_fp_scale_int FP%0d: %0d passed, %0d failed", WIDTH, passed, failed);
    if (failed != 0 || passed != vector_count) begin
      $fatal(1, "tb_fp_scale_int FP%0d failed", WIDTH);
    end
    $finish;
  end

endmodule
