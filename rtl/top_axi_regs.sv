//------------------------------------------------------------------------------
// top_axi_regs.sv  AXI4-Lite slave and register file
//------------------------------------------------------------------------------
module top_axi_regs (
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  // Byte-lane bits and upper data that no register holds are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [1:0]  axi_rresp,
  output logic [31:0] axi_rdata,
  output logic        axi_irq,
  // verilator lint_on UNUSEDSIGNAL

  // Core status, read directly since clk and clk_axi share one tree
  input  logic        hold,
  input  logic        core_in_reset,
  input  logic [31:0] drop_count,
  input  logic [31:0] alarm_count,
  input  logic [31:0] uvert_count,
  input  logic [31:0] tri_count,
  input  logic        alarm_event,
  input  logic        drop_event,
  output logic [15:0] hold_off,

  // Sensor bridge
  output logic        sensor_start,
  output logic        sensor_write,
  output logic [3:0]  sensor_addr,
  output logic [15:0] sensor_wdata,
  input  logic        sensor_ready,
  input  logic        sensor_done,
  input  logic        sensor_error,
  input  logic [15:0] sensor_data,
  input  logic        ref_in_reset,
  input  logic        sensor_recovering
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID    = 32'h4256_4445;

  // Word addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h003;
  localparam logic [9:0] WORD_HOLD_OFF    = 10'h004;
  localparam logic [9:0] WORD_DROP_COUNT  = 10'h005;
  localparam logic [9:0] WORD_ALARM_COUNT = 10'h006;
  localparam logic [9:0] WORD_UVERT_COUNT = 10'h007;
  localparam logic [9:0] WORD_TRI_COUNT   = 10'h008;
  localparam logic [5:0] SENSOR_WINDOW    = 6'h04;

  //----------------------------------------------------------------------------
  // Handshakes
  //----------------------------------------------------------------------------
  logic write_ready_q;
  logic read_ready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic write_fire;
  logic read_fire;

  // Every AXI output comes from a clk_axi register, so it changes only at
  // edges that clk_axi_phase marks. The synchronous reset clears ready and
  // valid within three clk cycles of axi_rst_n being asserted.
  assign axi_awready = write_ready_q;
  assign axi_wready  = write_ready_q;
  assign axi_arready = read_ready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_rvalid  = rvalid_q;

  assign write_fire = axi_awvalid && axi_wvalid && axi_awready;
  assign read_fire  = axi_arvalid && axi_arready;

  //----------------------------------------------------------------------------
  // Address decode
  //----------------------------------------------------------------------------
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic       write_sensor;
  logic       read_sensor;

  assign write_word   = axi_awaddr[11:2];
  assign read_word    = axi_araddr[11:2];
  assign write_sensor = axi_awaddr[11:6] == SENSOR_WINDOW;
  assign read_sensor  = axi_araddr[11:6] == SENSOR_WINDOW;

  //----------------------------------------------------------------------------
  // Acceptance
  //----------------------------------------------------------------------------
  // Ready rises one cycle after the request is seen, for AW and W together.
  // A sensor access is taken only while no other one is queued or running,
  // except that a read and a write seen in the same cycle are both taken.
  logic read_job_q;
  logic write_job_q;
  logic sensor_idle;
  logic write_ready_d;
  logic read_ready_d;

  assign sensor_idle = !read_job_q && !write_job_q;

  assign write_ready_d = !write_ready_q && axi_awvalid && axi_wvalid && !bvalid_q && !write_job_q
                      && (!write_sensor || (sensor_idle && !(read_ready_q && read_sensor)));
  assign read_ready_d  = !read_ready_q && axi_arvalid && !rvalid_q && !read_job_q
                      && (!read_sensor || (sensor_idle && !(write_ready_q && write_sensor)));

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= write_ready_d;
      read_ready_q  <= read_ready_d;
    end
  end

  //----------------------------------------------------------------------------
  // Registers
  //----------------------------------------------------------------------------
  logic [1:0]  irq_status_q;
  logic [1:0]  irq_enable_q;
  logic [15:0] hold_off_q;
  logic        irq_q;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_hold_off;
  logic        write_known;

  // Writes to read-only registers are ignored and answer OKAY.
  assign write_known      = write_word <= WORD_TRI_COUNT;
  assign write_irq_status = write_fire && write_word == WORD_IRQ_STATUS;
  assign write_irq_enable = write_fire && write_word == WORD_IRQ_ENABLE;
  assign write_hold_off   = write_fire && write_word == WORD_HOLD_OFF;

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      irq_status_q <= 2'b00;
      irq_enable_q <= 2'b00;
      hold_off_q   <= 16'd256;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~((write_irq_status && axi_wstrb[0]) ? axi_wdata[1:0] : 2'b00))
                    | {drop_event, alarm_event};
      if (write_irq_enable && axi_wstrb[0]) begin
        irq_enable_q <= axi_wdata[1:0];
      end
      if (write_hold_off && axi_wstrb[0]) begin
        hold_off_q[7:0] <= axi_wdata[7:0];
      end
      if (write_hold_off && axi_wstrb[1]) begin
        hold_off_q[15:8] <= axi_wdata[15:8];
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign hold_off = hold_off_q;
  assign axi_irq  = irq_q;

  //----------------------------------------------------------------------------
  // Read value
  //----------------------------------------------------------------------------
  logic [31:0] read_value;
  logic        read_known;

  always_comb begin
    read_known = 1'b1;
    case (read_word)
      WORD_ID:          read_value = BLOCK_ID;
      WORD_STATUS:      read_value = {29'd0, ref_in_reset, core_in_reset, hold};
      WORD_IRQ_STATUS:  read_value = {30'd0, irq_status_q};
      WORD_IRQ_ENABLE:  read_value = {30'd0, irq_enable_q};
      WORD_HOLD_OFF:    read_value = {16'd0, hold_off_q};
      WORD_DROP_COUNT:  read_value = drop_count;
      WORD_ALARM_COUNT: read_value = alarm_count;
      WORD_UVERT_COUNT: read_value = uvert_count;
      WORD_TRI_COUNT:   read_value = tri_count;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  //----------------------------------------------------------------------------
  // Sensor jobs
  //----------------------------------------------------------------------------
  // A queued job fails at once when the reference side is in reset or the
  // bridge is recovering, and otherwise goes out when the bridge is ready,
  // reads first.
  logic        sensor_refused;
  logic        write_strobes_full;
  logic        write_strobes_none;
  logic        read_job_start;
  logic        write_job_start;
  logic        sent_q;
  logic        sent_write_q;
  logic        job_fail;
  logic        job_clk;
  logic [3:0]  read_job_addr_q;
  logic [3:0]  write_job_addr_q;
  logic [15:0] write_job_data_q;
  logic        read_job_load;
  logic        write_job_load;

  assign sensor_refused     = ref_in_reset || sensor_recovering;
  assign write_strobes_full = &axi_wstrb[1:0];
  assign write_strobes_none = ~|axi_wstrb[1:0];

  assign read_job_load  = read_fire && read_sensor && !sensor_refused;
  assign write_job_load = write_fire && write_sensor && !sensor_refused && write_strobes_full;

  assign job_fail        = !sent_q && (read_job_q || write_job_q) && ref_in_reset;
  assign read_job_start  = !sent_q && read_job_q && sensor_ready;
  assign write_job_start = !sent_q && !read_job_q && write_job_q && sensor_ready;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      read_job_q   <= 1'b0;
      write_job_q  <= 1'b0;
      sent_q       <= 1'b0;
      sent_write_q <= 1'b0;
    end else begin
      if (read_job_load) begin
        read_job_q <= 1'b1;
      end else if ((sensor_done && sent_q && !sent_write_q) || (job_fail && read_job_q)) begin
        read_job_q <= 1'b0;
      end
      if (write_job_load) begin
        write_job_q <= 1'b1;
      end else if ((sensor_done && sent_q && sent_write_q) || (job_fail && !read_job_q)) begin
        write_job_q <= 1'b0;
      end
      if (read_job_start || write_job_start) begin
        sent_q       <= 1'b1;
        sent_write_q <= write_job_start;
      end else if (sensor_done) begin
        sent_q <= 1'b0;
      end
    end
  end

  clock_gate u_job_gate (
    .clk         (clk_axi),
    .enable      (read_job_load || write_job_load),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (read_job_load) begin
      read_job_addr_q <= axi_araddr[5:2];
    end
    if (write_job_load) begin
      write_job_addr_q <= axi_awaddr[5:2];
      write_job_data_q <= axi_wdata[15:0];
    end
  end

  assign sensor_start = read_job_start || write_job_start;
  assign sensor_write = write_job_start;
  assign sensor_addr  = write_job_start ? write_job_addr_q : read_job_addr_q;
  assign sensor_wdata = write_job_data_q;

  //----------------------------------------------------------------------------
  // Responses
  //----------------------------------------------------------------------------
  logic        read_done;
  logic        write_done;
  logic        read_answer;
  logic        rdata_clk;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [1:0]  bresp_q;

  assign read_done  = (sensor_done && sent_q && !sent_write_q) || (job_fail && read_job_q);
  assign write_done = (sensor_done && sent_q && sent_write_q) || (job_fail && !read_job_q);

  // Reads of registers answer at the accept edge, reads of the sensor when
  // the bridge finishes.
  assign read_answer = (read_fire && !read_job_load) || read_done;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q  <= RESP_OKAY;
    end else begin
      if (read_answer) begin
        rvalid_q <= 1'b1;
        if (read_done) begin
          rresp_q <= (job_fail || sensor_error) ? RESP_SLVERR : RESP_OKAY;
        end else begin
          rresp_q <= read_known ? RESP_OKAY : RESP_SLVERR;
        end
      end else if (axi_rvalid && axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk_axi),
    .enable      (read_answer),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_done) begin
      rdata_q <= (job_fail || sensor_error) ? 32'd0 : {16'd0, sensor_data};
    end else begin
      rdata_q <= read_value;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else begin
      if ((write_fire && !write_job_load) || write_done) begin
        bvalid_q <= 1'b1;
        if (write_done) begin
          bresp_q <= (job_fail || sensor_error) ? RESP_SLVERR : RESP_OKAY;
        end else if (write_sensor) begin
          bresp_q <= (sensor_refused || !(write_strobes_full || write_strobes_none)) ? RESP_SLVERR : RESP_OKAY;
        end else begin
          bresp_q <= write_known ? RESP_OKAY : RESP_SLVERR;
        end
      end else if (axi_bvalid && axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;
  assign axi_bresp = bresp_q;

endmodule
