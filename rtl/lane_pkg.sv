//------------------------------------------------------------------------------
// lane_pkg.sv  Lane record layout and pipeline latencies
//------------------------------------------------------------------------------
package lane_pkg;

  //----------------------------------------------------------------------------
  // Frame fields
  //----------------------------------------------------------------------------
  // The lane keeps record bits [610:0] and moves the triangle identifier
  // from record bits [659:640] down to [630:611].
  localparam int FRAME_BITS     = 631;
  localparam int POSITION_LSB   = 0;
  localparam int DPU_LSB        = 96;
  localparam int DPV_LSB        = 192;
  localparam int NORMAL_LSB     = 288;
  localparam int DNU_LSB        = 336;
  localparam int DNV_LSB        = 384;
  localparam int TANGENT_LSB    = 432;
  localparam int DTU_LSB        = 480;
  localparam int DTV_LSB        = 528;
  localparam int SCALE_LSB      = 576;
  localparam int BIAS_LSB       = 592;
  localparam int LEVEL_LSB      = 608;
  localparam int IDENTIFIER_LSB = 611;

  //----------------------------------------------------------------------------
  // Unit kinds
  //----------------------------------------------------------------------------
  localparam int OP_ADD       = 0;
  localparam int OP_MUL       = 1;
  localparam int OP_SCALE_INT = 2;
  localparam int OP_MUL_WIDE  = 3;

  //----------------------------------------------------------------------------
  // Latencies
  //----------------------------------------------------------------------------
  function automatic int unit_latency(input int operation);
    case (operation)
      OP_ADD:       return fp_pkg::LATENCY_ADD;
      OP_MUL:       return fp_pkg::LATENCY_MUL;
      OP_SCALE_INT: return fp_pkg::LATENCY_SCALE_INT;
      default:      return fp_pkg::LATENCY_MUL_WIDE;
    endcase
  endfunction

  // A shared array takes one more cycle for its second half
  function automatic int array_latency(input int operation, input int lane_cycles);
    return unit_latency(operation) + lane_cycles - 1;
  endfunction

  function automatic int sum3_latency();
    return 2 * fp_pkg::LATENCY_ADD;
  endfunction

  function automatic int frame_latency(input int lane_cycles);
    return array_latency(OP_SCALE_INT, lane_cycles) + sum3_latency();
  endfunction

  function automatic int decode_latency(input int lane_cycles);
    return fp_pkg::LATENCY_FROM_INT + array_latency(OP_MUL, lane_cycles) + array_latency(OP_ADD, lane_cycles);
  endfunction

  function automatic int rsqrt_step_latency(input int lane_cycles);
    return array_latency(OP_MUL, lane_cycles) + sum3_latency() + fp_pkg::LATENCY_RSQRT;
  endfunction

  function automatic int gram_schmidt_latency(input int lane_cycles);
    int multiply;
    multiply = array_latency(OP_MUL, lane_cycles);
    return rsqrt_step_latency(lane_cycles) + multiply
         + multiply + sum3_latency()
         + multiply + array_latency(OP_ADD, lane_cycles)
         + rsqrt_step_latency(lane_cycles) + multiply
         + multiply + array_latency(OP_ADD, lane_cycles);
  endfunction

  function automatic int rotate_latency(input int lane_cycles);
    return array_latency(OP_MUL_WIDE, lane_cycles) + sum3_latency();
  endfunction

endpackage
