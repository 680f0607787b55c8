//------------------------------------------------------------------------------
// unit_checker.sv  Vector driver and checker for unit testbenches
//------------------------------------------------------------------------------
module unit_checker #(
  parameter string NAME         = "unit",
  parameter int    OPERANDS     = 1,
  parameter int    RESULT_WIDTH = 16,
  parameter int    LATENCY      = 1
) (
  output logic                      clk,
  output logic                      rst_n,
  output logic                      valid_in,
  output logic [OPERANDS-1:0][35:0] operands,
  input  logic [RESULT_WIDTH-1:0]   result
);

  localparam int          FIELDS      = OPERANDS + 1;
  localparam int          MAX_VECTORS = 65536;
  localparam logic [35:0] EMPTY       = 36'hF_0000_0000;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  //----------------------------------------------------------------------------
  // Vectors
  //----------------------------------------------------------------------------
  // Each line holds the operands and then the expected result. Words past the
  // end keep EMPTY, a nine-digit value that no field of a file can hold.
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
  // Result check
  //----------------------------------------------------------------------------
  int                      in_flight [$];
  int                      passed;
  int                      failed;
  logic [RESULT_WIDTH-1:0] held;

  function automatic string operand_text(int vector);
    string text;
    text = "";
    for (int field = 0; field < OPERANDS; field++) begin
      text = {text, $sformatf(" %0h", words[FIELDS * vector + field])};
    end
    return text;
  endfunction

  // An idle slot must leave the previous result in place
  task automatic check_result();
    int                      checked;
    logic [RESULT_WIDTH-1:0] expected;
    checked  = in_flight.pop_front();
    expected = (checked >= 0) ? words[FIELDS * checked + OPERANDS][RESULT_WIDTH-1:0] : held;
    if (checked < 0 && held === 'x) begin
      return;
    end
    if (result === expected) begin
      passed += (checked >= 0) ? 1 : 0;
    end else begin
      failed++;
      if (failed <= 10) begin
        if (checked >= 0) begin
          $display("MISMATCH vector %0d: operands%s result=%h expected=%h", checked,
                   operand_text(checked), result, expected);
        end else begin
          $display("MISMATCH idle slot: result=%h held=%h", result, expected);
        end
      end
    end
    held = result;
  endtask

  //----------------------------------------------------------------------------
  // Drive
  //----------------------------------------------------------------------------
  int   next_vector;
  logic reset_done;

  initial begin
    rst_n       = 1'b0;
    valid_in    = 1'b0;
    operands    = '0;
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
        for (int field = 0; field < OPERANDS; field++) begin
          operands[field] = words[FIELDS * next_vector + field];
        end
        in_flight.push_back(next_vector);
        next_vector++;
      end else begin
        valid_in = 1'b0;
        operands = '1;
        in_flight.push_back(-1);
      end
    end

    repeat (LATENCY) begin
      @(negedge clk);
      check_result();
      valid_in = 1'b0;
      in_flight.push_back(-1);
    end

    $display("%s: %0d passed, %0d failed", NAME, passed, failed);
    if (failed != 0 || passed != vector_count) begin
      $fatal(1, "%s failed", NAME);
    end
    $finish;
  end

endmodule
