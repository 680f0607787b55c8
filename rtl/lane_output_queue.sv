//------------------------------------------------------------------------------
// lane_output_queue.sv  Output records and registered vertex port
//------------------------------------------------------------------------------
module lane_output_queue #(
  parameter int DEPTH = 68
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,

  output logic         vtx_valid,
  input  logic         vtx_ready,
  output logic [127:0] vtx_data,
  output logic         vertex_sent
);

  // The output register is one of the DEPTH places
  localparam int ENTRIES      = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);

  //----------------------------------------------------------------------------
  // Storage
  //----------------------------------------------------------------------------
  // vtx_ready is late, so the entry taken at an edge leaves the pointers one
  // cycle later and the head looks past it meanwhile.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS:0]   count;
  logic [127:0]            entry [ENTRIES];
  logic                    stored;
  logic                    load;
  logic                    loaded;

  assign read_next    = (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
  assign head_pointer = loaded ? read_next : read_pointer;
  assign stored       = (count > (POINTER_BITS + 1)'(loaded));
  assign load         = stored & (~vtx_valid | vtx_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      loaded        <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= head_pointer;
      count        <= count + (POINTER_BITS + 1)'(write_valid) - (POINTER_BITS + 1)'(loaded);
      loaded       <= load;
    end
  end

  // Registered so that vtx_ready reaches no further than this block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_sent <= 1'b0;
    end else begin
      vertex_sent <= vtx_valid & vtx_ready;
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         gated_clk_entry;
    logic [127:0] record;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (write_valid && (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_entry)
    );

    always_ff @(posedge gated_clk_entry) begin
      record <= write_data;
    end

    assign entry[index] = record;
  end

  //----------------------------------------------------------------------------
  // Output register
  //----------------------------------------------------------------------------
  // The gate opens whenever a record waits. vtx_ready arrives late, so it
  // drives only the last select between the head and the held record. The
  // held record is kept as a net of its own, so that synthesis leaves that
  // select next to the register and merges no other term behind it.
  logic         gated_clk_output;
  logic [127:0] head;
  (* keep *) logic [127:0] kept;

  // Pointer values past the last entry never occur; they read zero so that
  // the read is defined for every pointer value.
  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (head_pointer == POINTER_BITS'(index)) begin
        head = entry[index];
      end
    end
  end
  assign kept = vtx_valid ? vtx_data : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vtx_valid <= 1'b0;
    end else if (load) begin
      vtx_valid <= 1'b1;
    end else if (vtx_ready) begin
      vtx_valid <= 1'b0;
    end
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (stored),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_output)
  );

  always_ff @(posedge gated_clk_output) begin
    vtx_data <= vtx_ready ? head : kept;
  end

endmodule
