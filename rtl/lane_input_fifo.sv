//------------------------------------------------------------------------------
// lane_input_fifo.sv  Feed input register, offset FIFO and credits
//------------------------------------------------------------------------------
module lane_input_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        feed_valid,
  input  logic        feed_kind,
  input  logic        feed_last,
  input  logic [63:0] feed_data,

  output logic        frame_valid,
  output logic        frame_last,
  output logic [63:0] frame_data,

  output logic        offset_valid,
  output logic [63:0] offset_word,
  input  logic        offset_pop,

  output logic        credit_valid
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  //----------------------------------------------------------------------------
  // Input register
  //----------------------------------------------------------------------------
  logic        input_valid;
  logic        input_kind;
  logic        input_last;
  logic [63:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= feed_valid;
    end
  end

  // Taken at every edge: every reader qualifies these with input_valid. A
  // clock gate enabled by feed_valid had the port's input delay ahead of
  // its enable setup on a clock that arrives well before the registers'.
  always_ff @(posedge clk) begin
    input_kind <= feed_kind;
    input_last <= feed_last;
    input_data <= feed_data;
  end

  // Frame beats go straight on to the record store
  assign frame_valid = input_valid & ~input_kind;
  assign frame_last  = input_last;
  assign frame_data  = input_data;

  //----------------------------------------------------------------------------
  // Offset words
  //----------------------------------------------------------------------------
  logic                    push;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [63:0]             entry [DEPTH];

  assign push = input_valid & input_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (offset_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(offset_pop);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        gated_clk_entry;
    logic [63:0] word;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_entry)
    );

    always_ff @(posedge gated_clk_entry) begin
      word <= input_data;
    end

    assign entry[index] = word;
  end

  // Issue pops in the cycle after it takes the word, so the head looks one
  // entry on during that cycle
  assign offset_valid = (count > (POINTER_BITS + 1)'(offset_pop));
  assign offset_word  = entry[read_pointer + POINTER_BITS'(offset_pop)];

  //----------------------------------------------------------------------------
  // Credit return
  //----------------------------------------------------------------------------
  // A frame beat and an offset word can both leave in one cycle, so freed
  // entries are counted and returned one pulse per cycle.
  logic [POINTER_BITS:0] pending;
  logic [POINTER_BITS:0] freed;

  assign freed = pending + (POINTER_BITS + 1)'(frame_valid) + (POINTER_BITS + 1)'(offset_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      credit_valid <= 1'b0;
    end else begin
      pending      <= freed - (POINTER_BITS + 1)'(freed != '0);
      credit_valid <= (freed != '0);
    end
  end

endmodule
