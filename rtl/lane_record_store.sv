//------------------------------------------------------------------------------
// lane_record_store.sv  Frame records in three SRAMs with prefetch
//------------------------------------------------------------------------------
module lane_record_store (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            frame_valid,
  input  logic                            frame_last,
  input  logic [63:0]                     frame_data,

  output logic                            next_valid,
  output logic [lane_pkg::FRAME_BITS-1:0] next_frame,
  input  logic                            next_take
);

  //----------------------------------------------------------------------------
  // Beat assembly
  //----------------------------------------------------------------------------
  // The SRAMs have no write mask, so beats 4k to 4k+2 wait in a staging
  // register and the word is written with beat 4k+3.
  logic [3:0]   beat;
  logic [63:0]  staging [3];
  logic [255:0] write_word;
  logic         write_now;
  logic [1:0]   write_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (frame_valid) begin
      beat <= frame_last ? 4'd0 : beat + 4'd1;
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_staging
    logic        gated_clk_staging;
    logic [63:0] beat_data;

    clock_gate u_gate_staging (
      .clk         (clk),
      .enable      (frame_valid && (beat[1:0] == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_staging)
    );

    always_ff @(posedge gated_clk_staging) begin
      beat_data <= frame_data;
    end

    assign staging[slot] = beat_data;
  end

  assign write_word = {frame_data, staging[2], staging[1], staging[0]};
  assign write_now  = frame_valid && (beat[1:0] == 2'd3);
  assign write_bank = beat[3:2];

  //----------------------------------------------------------------------------
  // Record slots
  //----------------------------------------------------------------------------
  logic [5:0] write_slot;
  logic [5:0] read_slot;
  logic [6:0] loaded;
  logic       record_written;
  logic       read_now;
  logic       read_pending;

  assign record_written = frame_valid & frame_last;

  // Reads wait for a cycle without a write because each SRAM has one port
  assign read_now = (loaded != '0) & ~next_valid & ~read_pending & ~write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot   <= '0;
      read_slot    <= '0;
      loaded       <= '0;
      read_pending <= 1'b0;
    end else begin
      if (record_written) begin
        write_slot <= write_slot + 6'd1;
      end
      if (read_now) begin
        read_slot <= read_slot + 6'd1;
      end
      loaded       <= loaded + 7'(record_written) - 7'(read_now);
      read_pending <= read_now;
    end
  end

  //----------------------------------------------------------------------------
  // SRAMs
  //----------------------------------------------------------------------------
  logic [255:0] read_word [3];

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    logic bank_write;

    assign bank_write = write_now && (write_bank == 2'(bank));

    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (bank_write | read_now),
      .write      (bank_write),
      .address    (bank_write ? write_slot : read_slot),
      .write_data (write_word),
      .read_data  (read_word[bank])
    );
  end

  //----------------------------------------------------------------------------
  // Next record
  //----------------------------------------------------------------------------
  logic gated_clk_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (read_pending) begin
      next_valid <= 1'b1;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end
  end

  clock_gate u_gate_next (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_next)
  );

  // Record bits [659:640] and [610:0]
  always_ff @(posedge gated_clk_next) begin
    next_frame <= {read_word[2][147:128], read_word[2][98:0], read_word[1], read_word[0]};
  end

endmodule
