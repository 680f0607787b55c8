//------------------------------------------------------------------------------
// setup_pkg.sv  Setup-and-fetch record type and level tables
//------------------------------------------------------------------------------
package setup_pkg;

  localparam int LANES        = 4;
  localparam int BANKS        = 8;
  localparam int RING_LINES   = 64;
  localparam int FEED_CREDITS = 16;
  localparam int RECORD_BEATS = 12;

  //----------------------------------------------------------------------------
  // Frame record
  //----------------------------------------------------------------------------
  // Index 0 of each vector group is the corner value, 1 and 2 the u and v deltas.
  // While a descriptor is being set up, 1 and 2 hold the second and third corner.
  typedef struct packed {
    logic [19:0]      triangle_id;
    logic [2:0]       level;
    logic [15:0]      bias;
    logic [15:0]      scale;
    logic [2:0][47:0] tangent;
    logic [2:0][47:0] normal;
    logic [2:0][95:0] position;
  } record_t;

  function automatic logic [767:0] record_bits(record_t record);
    return {108'b0, record.triangle_id, 29'b0, record.level, record.bias, record.scale,
            record.tangent, record.normal, record.position};
  endfunction

  //----------------------------------------------------------------------------
  // Level tables
  //----------------------------------------------------------------------------
  function automatic logic [11:0] uvert_count(logic [2:0] level);
    case (level)
      3'd0:    return 12'd3;
      3'd1:    return 12'd6;
      3'd2:    return 12'd15;
      3'd3:    return 12'd45;
      3'd4:    return 12'd153;
      3'd5:    return 12'd561;
      default: return 12'd2145;
    endcase
  endfunction

  function automatic logic [10:0] word_count(logic [2:0] level);
    case (level)
      3'd0:    return 11'd2;
      3'd1:    return 11'd3;
      3'd2:    return 11'd8;
      3'd3:    return 11'd23;
      3'd4:    return 11'd77;
      3'd5:    return 11'd281;
      default: return 11'd1073;
    endcase
  endfunction

  function automatic logic [7:0] line_count(logic [2:0] level);
    case (level)
      3'd0:    return 8'd1;
      3'd1:    return 8'd1;
      3'd2:    return 8'd1;
      3'd3:    return 8'd3;
      3'd4:    return 8'd10;
      3'd5:    return 8'd36;
      default: return 8'd135;
    endcase
  endfunction

endpackage
