//------------------------------------------------------------------------------
// vde_setup.sv  Setup-and-fetch partition
//------------------------------------------------------------------------------
module vde_setup
  import setup_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic         scan_out,

  input  logic         desc_valid,
  input  logic         desc_last,
  input  logic [255:0] desc_data,
  output logic         desc_ready,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [33:0]  l1_req_addr,
  output logic [7:0]   l1_req_tag,

  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [7:0]   l1_rsp_tag,
  input  logic [511:0] l1_rsp_data,

  output logic         feed0_valid,
  output logic         feed0_kind,
  output logic         feed0_last,
  output logic [63:0]  feed0_data,
  output logic         feed1_valid,
  output logic         feed1_kind,
  output logic         feed1_last,
  output logic [63:0]  feed1_data,
  output logic         feed2_valid,
  output logic         feed2_kind,
  output logic         feed2_last,
  output logic [63:0]  feed2_data,
  output logic         feed3_valid,
  output logic         feed3_kind,
  output logic         feed3_last,
  output logic [63:0]  feed3_data,

  input  logic         credit0_valid,
  input  logic         credit1_valid,
  input  logic         credit2_valid,
  input  logic         credit3_valid,

  output logic         sched_valid,
  output logic [11:0]  sched_uverts,
  input  logic         sched_grant,
  input  logic [1:0]   sched_lane,

  output logic         stale_drop
);

  // Chains are stitched in the layout
  assign scan_out = 1'b0;

  // Partition reset
  // rst_n is registered once here because it fans out to every control
  // register, which would not fit in the quarter period left by the budget.
  // The few port handshake registers also take rst_n itself, so that the
  // ports go quiet at the first edge of reset.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  //----------------------------------------------------------------------------
  // Descriptor queue
  //----------------------------------------------------------------------------
  logic         read_request;
  logic         read_valid;
  logic [767:0] read_data;

  setup_desc_queue u_desc_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .pin_rst_n    (rst_n),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_last    (desc_last),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  //----------------------------------------------------------------------------
  // Delta setup
  //----------------------------------------------------------------------------
  record_t [1:0]    entry_record;
  logic [1:0][27:0] entry_base_line;
  logic [1:0]       entry_complete;
  logic             older_entry;
  logic [1:0]       entry_release;

  setup_delta u_delta (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .read_request    (read_request),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .entry_record    (entry_record),
    .entry_base_line (entry_base_line),
    .entry_complete  (entry_complete),
    .older_entry     (older_entry),
    .entry_release   (entry_release)
  );

  //----------------------------------------------------------------------------
  // Record buffer and scheduler handshake
  //----------------------------------------------------------------------------
  logic                  fetch_push;
  logic [1:0]            fetch_lane;
  logic [27:0]           fetch_base_line;
  logic [7:0]            fetch_line_count;
  record_t [LANES-1:0]   slot_record;
  logic [LANES-1:0]      slot_valid;
  logic [LANES-1:0]      slot_taken;

  setup_record_buffer u_record_buffer (
    .clk              (clk),
    .rst_n            (reset_n),
    .pin_rst_n        (rst_n),
    .scan_en          (scan_en),
    .entry_record     (entry_record),
    .entry_base_line  (entry_base_line),
    .entry_complete   (entry_complete),
    .older_entry      (older_entry),
    .entry_release    (entry_release),
    .sched_valid      (sched_valid),
    .sched_uverts     (sched_uverts),
    .sched_grant      (sched_grant),
    .sched_lane       (sched_lane),
    .fetch_push       (fetch_push),
    .fetch_lane       (fetch_lane),
    .fetch_base_line  (fetch_base_line),
    .fetch_line_count (fetch_line_count),
    .slot_record      (slot_record),
    .slot_valid       (slot_valid),
    .slot_taken       (slot_taken)
  );

  //----------------------------------------------------------------------------
  // Fetch
  //----------------------------------------------------------------------------
  logic                   line_write;
  logic [7:0]             line_write_row;
  logic [511:0]           line_write_data;
  logic                   banks_busy;
  logic [LANES-1:0][5:0]  head_index;
  logic [LANES-1:0]       head_filled;
  logic [LANES-1:0]       line_done;

  setup_fetch u_fetch (
    .clk              (clk),
    .rst_n            (reset_n),
    .pin_rst_n        (rst_n),
    .scan_en          (scan_en),
    .fetch_push       (fetch_push),
    .fetch_lane       (fetch_lane),
    .fetch_base_line  (fetch_base_line),
    .fetch_line_count (fetch_line_count),
    .l1_req_valid     (l1_req_valid),
    .l1_req_ready     (l1_req_ready),
    .l1_req_addr      (l1_req_addr),
    .l1_req_tag       (l1_req_tag),
    .l1_rsp_valid     (l1_rsp_valid),
    .l1_rsp_ready     (l1_rsp_ready),
    .l1_rsp_tag       (l1_rsp_tag),
    .l1_rsp_data      (l1_rsp_data),
    .stale_drop       (stale_drop),
    .line_write       (line_write),
    .line_write_row   (line_write_row),
    .line_write_data  (line_write_data),
    .banks_busy       (banks_busy),
    .head_index       (head_index),
    .head_filled      (head_filled),
    .line_done        (line_done)
  );

  //----------------------------------------------------------------------------
  // Line buffer
  //----------------------------------------------------------------------------
  logic [BANKS-1:0]       bank_read_enable;
  logic [BANKS-1:0][7:0]  bank_read_address;
  logic [BANKS-1:0][63:0] bank_read_data;

  setup_line_buffer u_line_buffer (
    .clk          (clk),
    .write_cycle  (banks_busy),
    .write        (line_write),
    .write_row    (line_write_row),
    .write_data   (line_write_data),
    .read_enable  (bank_read_enable),
    .read_address (bank_read_address),
    .read_data    (bank_read_data)
  );

  //----------------------------------------------------------------------------
  // Feed issue
  //----------------------------------------------------------------------------
  logic [LANES-1:0]       credit_valid;
  logic [LANES-1:0]       feed_valid;
  logic [LANES-1:0]       feed_kind;
  logic [LANES-1:0]       feed_last;
  logic [LANES-1:0][63:0] feed_data;

  assign credit_valid = {credit3_valid, credit2_valid, credit1_valid, credit0_valid};

  setup_feed_issue u_feed_issue (
    .clk               (clk),
    .rst_n             (reset_n),
    .pin_rst_n         (rst_n),
    .scan_en           (scan_en),
    .slot_record       (slot_record),
    .slot_valid        (slot_valid),
    .slot_taken        (slot_taken),
    .head_index        (head_index),
    .head_filled       (head_filled),
    .line_done         (line_done),
    .banks_busy        (banks_busy),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .credit_valid      (credit_valid),
    .feed_valid        (feed_valid),
    .feed_kind         (feed_kind),
    .feed_last         (feed_last),
    .feed_data         (feed_data)
  );

  // Lane ports
  assign {feed3_valid, feed2_valid, feed1_valid, feed0_valid} = feed_valid;
  assign {feed3_kind, feed2_kind, feed1_kind, feed0_kind}     = feed_kind;
  assign {feed3_last, feed2_last, feed1_last, feed0_last}     = feed_last;
  assign feed0_data = feed_data[0];
  assign feed1_data = feed_data[1];
  assign feed2_data = feed_data[2];
  assign feed3_data = feed_data[3];

endmodule
