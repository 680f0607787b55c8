//------------------------------------------------------------------------------
// setup_desc_queue.sv  Descriptor intake and 64-entry queue
//------------------------------------------------------------------------------
module setup_desc_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic         desc_last,
  input  logic [255:0] desc_data,
  output logic         desc_ready,

  input  logic         read_request,
  output logic         read_valid,
  output logic [767:0] read_data
);

  localparam int ENTRIES = 64;

  //----------------------------------------------------------------------------
  // Beat capture
  //----------------------------------------------------------------------------
  logic         take;
  logic [1:0]   beat;
  logic [1:0]   beat_taken;
  logic [5:0]   write_pointer;
  logic         write_valid;
  logic [1:0]   write_beat;
  logic [5:0]   write_address;
  logic [255:0] write_data;

  assign take       = desc_valid && desc_ready;
  assign beat_taken = (beat == 2'd2) ? 2'd0 : beat + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat          <= 2'd0;
      write_pointer <= '0;
      write_valid   <= 1'b0;
      write_beat    <= 2'd0;
      write_address <= '0;
    end else begin
      write_valid <= take;
      if (take) begin
        beat          <= beat_taken;
        write_beat    <= beat;
        write_address <= write_pointer;
      end
      if (take && beat == 2'd2) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  logic gated_clk_write;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_write)
  );

  always_ff @(posedge gated_clk_write) begin
    write_data <= desc_data;
  end

  // Descriptor framing
  // rst_n comes from registers of the top, which hold any value for the first
  // cycles after power-up, so the check starts on the fifth edge.
  desc_last_on_third_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(1'b1, 4) && take |-> (desc_last == (beat == 2'd2)));

  //----------------------------------------------------------------------------
  // Queue SRAMs, beat k in SRAM k
  //----------------------------------------------------------------------------
  logic       read_now;
  logic [5:0] read_pointer;

  for (genvar k = 0; k < 3; k++) begin : g_bank
    logic write_here;

    assign write_here = write_valid && (write_beat == 2'(k));

    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (write_here || read_now),
      .write      (write_here),
      .address    (write_here ? write_address : read_pointer),
      .write_data (write_data),
      .read_data  (read_data[256*k +: 256])
    );
  end

  //----------------------------------------------------------------------------
  // Occupancy and read port
  //----------------------------------------------------------------------------
  // A read needs all three SRAMs, so it waits for a cycle without a beat write.
  // While a read waits, desc_ready is dropped for two cycles to make such a
  // gap, because the beat write is registered one cycle after the take.
  // Both outcomes of the incoming beat are prepared ahead, so that desc_valid
  // only selects between them.
  logic [6:0] allocated;
  logic [6:0] allocated_kept;
  logic [6:0] allocated_started;
  logic [6:0] complete;
  logic       entry_written;
  logic       read_waiting;
  logic       ready_kept;
  logic       ready_taken;

  assign entry_written     = write_valid && (write_beat == 2'd2);
  assign read_now          = read_request && (complete != 7'd0) && !write_valid && !read_valid;
  assign read_waiting      = read_request && (complete != 7'd0) && write_valid;
  assign allocated_kept    = allocated - 7'(read_now);
  assign allocated_started = allocated_kept + 7'(beat == 2'd0);
  assign ready_kept        = !(allocated_kept == 7'(ENTRIES) && beat == 2'd0) && !read_waiting;
  assign ready_taken       = !(allocated_started == 7'(ENTRIES) && beat_taken == 2'd0) && !read_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated    <= '0;
      complete     <= '0;
      read_pointer <= '0;
      read_valid   <= 1'b0;
    end else begin
      allocated  <= take ? allocated_started : allocated_kept;
      complete   <= complete + 7'(entry_written) - 7'(read_now);
      read_valid <= read_now;
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // Port ready drops at the first edge of the reset pin
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= take ? ready_taken : ready_kept;
    end
  end

endmodule
