// ===========================================================================
// ipe_parameters_engine.sv : shift-and-add rotation engine
// ===========================================================================

module ipe_parameters_engine
  import ipe_parameters_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Sequencer
  input  operation_t            operation,
  input  logic                  loading,
  input  logic                  iterating,
  input  logic [5:0]            iteration,
  input  logic                  shift_enable,

  // Moment sums
  input  logic [25:0]           mom_q,
  input  logic [31:0]           mom_su,
  input  logic [30:0]           mom_sv,
  input  logic [33:0]           mom_st,
  input  logic [37:0]           mom_suu,
  input  logic [35:0]           mom_svv,
  input  logic [36:0]           mom_suv,
  input  logic [39:0]           mom_sut,
  input  logic [38:0]           mom_svt,

  // Operand store
  input  logic [STORE_BITS-1:0] store_a,
  input  logic [STORE_BITS-1:0] store_b,
  input  logic [STORE_BITS-1:0] store_c,
  input  logic [STORE_BITS-1:0] store_d,
  input  logic [STORE_BITS-1:0] store_e,
  input  logic                  sign_c,
  input  logic                  sign_d,
  input  logic                  sign_e,
  input  logic [15:0]           theta,

  output logic [WIDE_BITS-1:0]  x,
  output logic [WIDE_BITS-1:0]  y,
  output logic [Z_BITS-1:0]     z
);

  // ---------------------------------------------------------------------------
  // Angle table, 2^-24 turn
  // ---------------------------------------------------------------------------

  function automatic logic [ANGLE_BITS-1:0] angle(logic [4:0] index);
    case (index)
      5'd0:    return 26'd2097152;
      5'd1:    return 26'd1238021;
      5'd2:    return 26'd654136;
      5'd3:    return 26'd332050;
      5'd4:    return 26'd166669;
      5'd5:    return 26'd83416;
      5'd6:    return 26'd41718;
      5'd7:    return 26'd20860;
      5'd8:    return 26'd10430;
      5'd9:    return 26'd5215;
      5'd10:   return 26'd2608;
      5'd11:   return 26'd1304;
      5'd12:   return 26'd652;
      5'd13:   return 26'd326;
      5'd14:   return 26'd163;
      5'd15:   return 26'd81;
      5'd16:   return 26'd41;
      5'd17:   return 26'd20;
      5'd18:   return 26'd10;
      5'd19:   return 26'd5;
      5'd20:   return 26'd3;
      5'd21:   return 26'd1;
      5'd22:   return 26'd1;
      default: return 26'd0;
    endcase
  endfunction

  function automatic logic [WIDE_BITS-1:0] widen(logic [XY_BITS-1:0] value);
    return {{(WIDE_BITS - XY_BITS){value[XY_BITS-1]}}, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Circular slices and direction
  // ---------------------------------------------------------------------------

  logic signed [XY_BITS-1:0] x_slice;
  logic signed [XY_BITS-1:0] y_slice;
  logic [ANGLE_BITS-1:0]     z_slice;
  logic [XY_BITS-1:0]        x_shifted;
  logic [XY_BITS-1:0]        y_shifted;
  logic                      circular;
  logic                      plus;

  assign x_slice   = x[XY_BITS-1:0];
  assign y_slice   = y[XY_BITS-1:0];
  assign z_slice   = z[ANGLE_BITS-1:0];
  assign x_shifted = x_slice >>> iteration[4:0];
  assign y_shifted = y_slice >>> iteration[4:0];
  assign circular  = (operation.kind == OP_VEC) || (operation.kind == OP_ROT);

  // Vectoring turns Y towards zero, rotation turns Z towards zero
  always_comb begin
    if (operation.kind == OP_VEC) begin
      plus = !y[WIDE_BITS-1];
    end
    else begin
      plus = z_slice[ANGLE_BITS-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Pre-rotation into the right half plane
  // ---------------------------------------------------------------------------

  logic [XY_BITS-1:0] double_c;
  logic               x_start_negative;
  logic               y_start_negative;

  // X0 = a' - b' waits in Y, and Y0 = 2c' comes from the store
  assign double_c         = {store_c[XY_BITS-2:0], 1'b0};
  assign x_start_negative = y[WIDE_BITS-1];
  assign y_start_negative = store_c[STORE_BITS-1];

  // ---------------------------------------------------------------------------
  // Main adder
  // ---------------------------------------------------------------------------

  logic [WIDE_BITS-1:0] main_a;
  logic [WIDE_BITS-1:0] main_b;
  logic                 main_sub;
  logic [WIDE_BITS-1:0] main_sum;
  logic [WIDE_BITS-1:0] root_remainder;
  logic                 main_negative;

  // Radicand bit pairs enter from X bits 47:46
  assign root_remainder = {y[WIDE_BITS-3:0], x[47:46]};

  always_comb begin
    main_a   = y;
    main_b   = x;
    main_sub = 1'b0;
    if (loading) begin
      main_a   = '0;
      main_b   = y;
      main_sub = 1'b1;
    end
    else begin
      case (operation.kind)
        OP_MUL: begin
          main_sub = (operation.sub == SUB_ALWAYS);
        end
        OP_MULR: begin
          main_b = z[0] ? x : '0;
        end
        OP_ALU: begin
          case (operation.alu_a)
            AA_ZERO: main_a = '0;
            AA_RA:   main_a = {{(WIDE_BITS - STORE_BITS){1'b0}}, store_a};
            default: main_a = y;
          endcase
          case (operation.alu_b)
            AB_Y:    main_b = y;
            AB_RB:   main_b = {{(WIDE_BITS - STORE_BITS){1'b0}}, store_b};
            AB_RC:   main_b = {{(WIDE_BITS - STORE_BITS){1'b0}}, store_c};
            AB_RD:   main_b = {{(WIDE_BITS - STORE_BITS){1'b0}}, store_d};
            AB_RE:   main_b = {{(WIDE_BITS - STORE_BITS){1'b0}}, store_e};
            default: main_b = x;
          endcase
          case (operation.sub)
            SUB_ALWAYS:        main_sub = 1'b1;
            SUB_IF_Y_NEGATIVE: main_sub = y[WIDE_BITS-1];
            SUB_IF_NEGATIVE_STORE: begin
              case (operation.alu_b)
                AB_RC:   main_sub = sign_c;
                AB_RD:   main_sub = sign_d;
                default: main_sub = sign_e;
              endcase
            end
            default:           main_sub = 1'b0;
          endcase
        end
        OP_VEC, OP_ROT: begin
          main_b   = widen(x_shifted);
          main_sub = plus;
        end
        OP_DIV: begin
          main_sub = 1'b1;
        end
        OP_SQRT: begin
          main_a   = root_remainder;
          main_b   = {{(WIDE_BITS - Z_BITS - 2){1'b0}}, z, 2'b01};
          main_sub = 1'b1;
        end
        default: begin
          main_sub = 1'b0;
        end
      endcase
    end
  end

  assign main_sum      = main_a + (main_b ^ {WIDE_BITS{main_sub}}) + WIDE_BITS'(main_sub);
  assign main_negative = main_sum[WIDE_BITS-1];

  // ---------------------------------------------------------------------------
  // X adder (circular iterations and negation at load)
  // ---------------------------------------------------------------------------

  logic [XY_BITS-1:0] side_a;
  logic [XY_BITS-1:0] side_b;
  logic               side_sub;
  logic [XY_BITS-1:0] side_sum;

  always_comb begin
    side_a   = x_slice;
    side_b   = y_shifted;
    side_sub = !plus;
    if (loading) begin
      side_a = '0;
      if (operation.x_load == XL_MAGNITUDE) begin
        side_b   = x_slice;
        side_sub = x_slice[XY_BITS-1];
      end
      else begin
        side_b   = double_c;
        side_sub = 1'b1;
      end
    end
  end

  assign side_sum = side_a + (side_b ^ {XY_BITS{side_sub}}) + XY_BITS'(side_sub);

  // ---------------------------------------------------------------------------
  // Z adder (angle)
  // ---------------------------------------------------------------------------

  logic [ANGLE_BITS-1:0] angle_a;
  logic [ANGLE_BITS-1:0] angle_b;
  logic                  angle_sub;
  logic [ANGLE_BITS-1:0] angle_sum;

  always_comb begin
    angle_a   = z_slice;
    angle_b   = angle(iteration[4:0]);
    angle_sub = !plus;
    if (loading) begin
      angle_a   = '0;
      angle_b   = {{(ANGLE_BITS - 24){theta[15]}}, theta, 8'd0};
      angle_sub = 1'b1;
    end
  end

  assign angle_sum = angle_a + (angle_b ^ {ANGLE_BITS{angle_sub}}) + ANGLE_BITS'(angle_sub);

  // ---------------------------------------------------------------------------
  // X register
  // ---------------------------------------------------------------------------

  logic [WIDE_BITS-1:0] x_next;

  always_comb begin
    x_next = x;
    if (loading) begin
      case (operation.x_load)
        XL_SUU:       x_next = WIDE_BITS'(mom_suu);
        XL_SVV:       x_next = WIDE_BITS'(mom_svv);
        XL_SUV:       x_next = WIDE_BITS'(mom_suv);
        XL_SUT:       x_next = WIDE_BITS'(mom_sut);
        XL_SVT:       x_next = WIDE_BITS'(mom_svt);
        XL_SU:        x_next = WIDE_BITS'(mom_su);
        XL_SV:        x_next = WIDE_BITS'(mom_sv);
        XL_ST:        x_next = WIDE_BITS'(mom_st);
        XL_Y:         x_next = y;
        XL_Z:         x_next = WIDE_BITS'(z);
        XL_Q16:       x_next = WIDE_BITS'({mom_q, 16'd0});
        XL_RB16:      x_next = WIDE_BITS'({store_b, 16'd0});
        XL_RC16:      x_next = WIDE_BITS'({store_c, 16'd0});
        XL_RD:        x_next = widen(store_d[XY_BITS-1:0]);
        XL_MAGNITUDE: x_next = widen(side_sum);
        XL_POSITIVE:  x_next = x[WIDE_BITS-1] ? '0 : x;
        XL_PREROTATE: begin
          if (!x_start_negative) begin
            x_next = y;
          end
          else if (!y_start_negative) begin
            x_next = widen(double_c);
          end
          else begin
            x_next = widen(side_sum);
          end
        end
        default:      x_next = x;
      endcase
    end
    else if (iterating) begin
      case (operation.kind)
        OP_MUL:         x_next = {x[WIDE_BITS-2:0], 1'b0};
        OP_VEC, OP_ROT: x_next = widen(side_sum);
        OP_DIV:         x_next = {1'b0, x[WIDE_BITS-1:1]};
        OP_SQRT:        x_next = {x[WIDE_BITS-3:0], 2'b00};
        default:        x_next = x;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Y register
  // ---------------------------------------------------------------------------

  logic [WIDE_BITS-1:0] y_next;

  always_comb begin
    y_next = y;
    if (loading) begin
      case (operation.y_load)
        YL_ZERO:      y_next = '0;
        YL_Z:         y_next = WIDE_BITS'(z);
        YL_SU9:       y_next = WIDE_BITS'({mom_su, 9'd0});
        YL_SV10:      y_next = WIDE_BITS'({mom_sv, 10'd0});
        YL_ST4:       y_next = WIDE_BITS'({mom_st, 4'd0});
        YL_RD5:       y_next = WIDE_BITS'({store_d, 5'd0});
        YL_RE:        y_next = widen(store_e[XY_BITS-1:0]);
        YL_PREROTATE: begin
          if (!x_start_negative) begin
            y_next = widen(double_c);
          end
          else if (!y_start_negative) begin
            y_next = main_sum;
          end
          else begin
            y_next = y;
          end
        end
        default:      y_next = y;
      endcase
    end
    else if (iterating) begin
      case (operation.kind)
        OP_MUL:         y_next = z[0] ? main_sum : y;
        OP_MULR:        y_next = {1'b0, main_sum[WIDE_BITS-1:1]};
        OP_ALU:         y_next = main_sum;
        OP_VEC, OP_ROT: y_next = main_sum;
        OP_DIV:         y_next = main_negative ? y : main_sum;
        OP_SQRT:        y_next = main_negative ? root_remainder : main_sum;
        OP_SHR:         y_next = shift_enable ? {2'b00, y[WIDE_BITS-1:2]} : y;
        OP_SHL:         y_next = shift_enable ? {y[WIDE_BITS-2:0], 1'b0} : y;
        default:        y_next = y;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Z register
  // ---------------------------------------------------------------------------

  logic [Z_BITS-1:0] z_next;

  always_comb begin
    z_next = z;
    if (loading) begin
      case (operation.z_load)
        ZL_ZERO:      z_next = '0;
        ZL_Q:         z_next = Z_BITS'(mom_q);
        ZL_SU:        z_next = mom_su;
        ZL_SV:        z_next = Z_BITS'(mom_sv);
        ZL_THREE:     z_next = THREE;
        ZL_SQRT3:     z_next = SQRT3_FRACTION;
        ZL_GAIN:      z_next = INVERSE_GAIN;
        ZL_COS30:     z_next = COS30;
        ZL_THETA:     z_next = Z_BITS'(signed'(angle_sum));
        ZL_PREROTATE: begin
          if (!x_start_negative) begin
            z_next = '0;
          end
          else if (!y_start_negative) begin
            z_next = Z_BITS'(QUARTER_TURN);
          end
          else begin
            z_next = Z_BITS'(-QUARTER_TURN);
          end
        end
        default:      z_next = z;
      endcase
    end
    else if (iterating) begin
      case (operation.kind)
        OP_MUL, OP_MULR: z_next = {1'b0, z[Z_BITS-1:1]};
        OP_VEC, OP_ROT:  z_next = Z_BITS'(signed'(angle_sum));
        OP_DIV, OP_SQRT: z_next = {z[Z_BITS-2:0], !main_negative};
        default:         z_next = z;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end
    else begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Circular iterations stay inside the 34-bit registers
  logic y_circular_overflow;
  logic x_circular_overflow;

  assign y_circular_overflow = main_sum[WIDE_BITS-1:XY_BITS-1] != {(WIDE_BITS - XY_BITS + 1){main_sum[WIDE_BITS-1]}};
  assign x_circular_overflow = (side_a[XY_BITS-1] == (side_b[XY_BITS-1] ^ side_sub)) && (side_sum[XY_BITS-1] != side_a[XY_BITS-1]);

  circular_range: assert property (@(posedge clk) disable iff (!rst_n)
    !(iterating && circular) || (!y_circular_overflow && !x_circular_overflow));

endmodule
