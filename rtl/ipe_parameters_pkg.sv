// ===========================================================================
// ipe_parameters_pkg.sv : parameter unit operation encodings
// ===========================================================================

package ipe_parameters_pkg;

  // Engine widths
  localparam int WIDE_BITS  = 68;
  localparam int STORE_BITS = 34;
  localparam int XY_BITS    = 34;
  localparam int ANGLE_BITS = 26;
  localparam int Z_BITS     = 32;

  // Constants of the parameter formulas
  localparam logic [Z_BITS-1:0] SQRT3_FRACTION = 32'd47976;  // 113,512 - 65,536
  localparam logic [Z_BITS-1:0] INVERSE_GAIN   = 32'd39797;
  localparam logic [Z_BITS-1:0] COS30          = 32'd28378;
  localparam logic [Z_BITS-1:0] THREE          = 32'd3;
  localparam int               QUARTER_TURN    = 1 << 22;

  // Operation kinds
  typedef enum logic [3:0] {
    OP_MUL,   // Y +/- X * Z, X shifted up a bit an iteration
    OP_MULR,  // Y = floor(X * Z / 2^count), Y shifted down a bit an iteration
    OP_ALU,   // Y = operand a +/- operand b
    OP_NORM,  // stored values shifted down two bits while too wide
    OP_SHR,   // Y shifted down two bits while below the normalization shift
    OP_VEC,   // circular vectoring
    OP_ROT,   // circular rotation
    OP_DIV,   // restoring division, quotient bits into Z
    OP_SQRT,  // bit-serial square root of X, root bits into Z
    OP_SHL,   // Y shifted up by half the normalization shift plus one
    OP_END
  } kind_t;

  // X loads
  typedef enum logic [4:0] {
    XL_KEEP,
    XL_SUU,
    XL_SVV,
    XL_SUV,
    XL_SUT,
    XL_SVT,
    XL_SU,
    XL_SV,
    XL_ST,
    XL_Y,
    XL_Z,
    XL_Q16,
    XL_RB16,
    XL_RC16,
    XL_RD,
    XL_MAGNITUDE,
    XL_POSITIVE,
    XL_PREROTATE
  } x_load_t;

  // Y loads
  typedef enum logic [3:0] {
    YL_KEEP,
    YL_ZERO,
    YL_Z,
    YL_SU9,
    YL_SV10,
    YL_ST4,
    YL_RD5,
    YL_RE,
    YL_PREROTATE
  } y_load_t;

  // Z loads
  typedef enum logic [3:0] {
    ZL_KEEP,
    ZL_ZERO,
    ZL_Q,
    ZL_SU,
    ZL_SV,
    ZL_THREE,
    ZL_SQRT3,
    ZL_GAIN,
    ZL_COS30,
    ZL_PREROTATE,
    ZL_THETA
  } z_load_t;

  // ALU operands
  typedef enum logic [1:0] {
    AA_Y,
    AA_ZERO,
    AA_RA
  } alu_a_t;

  typedef enum logic [2:0] {
    AB_X,
    AB_Y,
    AB_RB,
    AB_RC,
    AB_RD,
    AB_RE
  } alu_b_t;

  typedef enum logic [1:0] {
    SUB_NEVER,
    SUB_ALWAYS,
    SUB_IF_Y_NEGATIVE,
    SUB_IF_NEGATIVE_STORE
  } sub_t;

  // Results taken from Y (or Z) in the load cycle of the next operation
  typedef enum logic [4:0] {
    CAP_NONE,
    CAP_SUM_AB,
    CAP_ROUND,
    CAP_C,
    CAP_SIZE,
    CAP_SIZE_DOUBLE,
    CAP_STORE_A,
    CAP_STORE_B,
    CAP_STORE_C,
    CAP_STORE_D,
    CAP_STORE_E,
    CAP_RC,
    CAP_RD,
    CAP_RE,
    CAP_THETA,
    CAP_TRACE,
    CAP_MAGNITUDE,
    CAP_LAMBDA1,
    CAP_LAMBDA2,
    CAP_GRADIENT_MAGNITUDE,
    CAP_LENGTH,
    CAP_WIDTH,
    CAP_GRADIENT,
    CAP_COG_X,
    CAP_COG_Y,
    CAP_MEAN_TIME
  } capture_t;

  typedef struct packed {
    kind_t    kind;
    logic [5:0] count;
    x_load_t  x_load;
    y_load_t  y_load;
    z_load_t  z_load;
    alu_a_t   alu_a;
    alu_b_t   alu_b;
    sub_t     sub;
    capture_t capture;
  } operation_t;

  // ---------------------------------------------------------------------------
  // Microprogram
  // ---------------------------------------------------------------------------

  localparam int PROGRAM_STEPS = 60;

  function automatic operation_t step(kind_t kind, int count, x_load_t x_load,
                                      y_load_t y_load, z_load_t z_load,
                                      alu_a_t alu_a, alu_b_t alu_b, sub_t sub,
                                      capture_t capture);
    operation_t operation;
    operation.kind    = kind;
    operation.count   = 6'(count);
    operation.x_load  = x_load;
    operation.y_load  = y_load;
    operation.z_load  = z_load;
    operation.alu_a   = alu_a;
    operation.alu_b   = alu_b;
    operation.sub     = sub;
    operation.capture = capture;
    return operation;
  endfunction

  // Each step has one load cycle, which also captures the previous step's
  // result, and then its iterations. No numerator is kept at full width.
  // Each is stored shifted by the normalization known so far, and the stored
  // values shift again when a later numerator raises it, so a + b, a - b and
  // b are each formed from the moment sums anew.
  function automatic operation_t program_step(logic [5:0] pc);
    case (pc)
      // a + b, then a - b
      6'd0:    return step(OP_MUL,  26, XL_SVV,       YL_ZERO,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd1:    return step(OP_MUL,  31, XL_SV,        YL_KEEP,      ZL_SV,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd2:    return step(OP_MUL,   2, XL_Y,         YL_ZERO,      ZL_THREE,     AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd3:    return step(OP_MUL,  26, XL_SUU,       YL_KEEP,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd4:    return step(OP_MUL,  32, XL_SU,        YL_KEEP,      ZL_SU,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd5:    return step(OP_MUL,  26, XL_SVV,       YL_ZERO,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_SUM_AB);
      6'd6:    return step(OP_MUL,  31, XL_SV,        YL_KEEP,      ZL_SV,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd7:    return step(OP_MUL,   2, XL_Y,         YL_ZERO,      ZL_THREE,     AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd8:    return step(OP_MUL,  26, XL_SUU,       YL_KEEP,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd9:    return step(OP_MUL,  32, XL_SU,        YL_KEEP,      ZL_SU,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);

      // b' and a'
      6'd10:   return step(OP_MUL,  26, XL_SVV,       YL_ZERO,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_ROUND);
      6'd11:   return step(OP_MUL,  31, XL_SV,        YL_KEEP,      ZL_SV,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd12:   return step(OP_MUL,   2, XL_Y,         YL_ZERO,      ZL_THREE,     AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd13:   return step(OP_NORM, 18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd14:   return step(OP_SHR,  18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd15:   return step(OP_MUL,  26, XL_SUU,       YL_ZERO,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_STORE_B);
      6'd16:   return step(OP_MUL,  32, XL_SU,        YL_KEEP,      ZL_SU,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd17:   return step(OP_SHR,  18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);

      // |c'|
      6'd18:   return step(OP_MUL,  26, XL_SUV,       YL_ZERO,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_STORE_A);
      6'd19:   return step(OP_MUL,  31, XL_SU,        YL_KEEP,      ZL_SV,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd20:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_ZERO, AB_Y,  SUB_IF_Y_NEGATIVE,     CAP_C);
      6'd21:   return step(OP_MULR, 16, XL_Y,         YL_ZERO,      ZL_SQRT3,     AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd22:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd23:   return step(OP_NORM, 18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_SIZE_DOUBLE);
      6'd24:   return step(OP_SHR,  18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);

      // |d'|
      6'd25:   return step(OP_MUL,  26, XL_SUT,       YL_ZERO,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_STORE_C);
      6'd26:   return step(OP_MUL,  32, XL_ST,        YL_KEEP,      ZL_SU,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd27:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_ZERO, AB_Y,  SUB_IF_Y_NEGATIVE,     CAP_NONE);
      6'd28:   return step(OP_NORM, 18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_SIZE);
      6'd29:   return step(OP_SHR,  18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);

      // |e'|
      6'd30:   return step(OP_MUL,  26, XL_SVT,       YL_ZERO,      ZL_Q,         AA_Y,    AB_X,  SUB_NEVER,             CAP_STORE_D);
      6'd31:   return step(OP_MUL,  31, XL_ST,        YL_KEEP,      ZL_SV,        AA_Y,    AB_X,  SUB_ALWAYS,            CAP_NONE);
      6'd32:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_ZERO, AB_Y,  SUB_IF_Y_NEGATIVE,     CAP_NONE);
      6'd33:   return step(OP_MULR, 16, XL_Y,         YL_ZERO,      ZL_SQRT3,     AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd34:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd35:   return step(OP_NORM, 18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_SIZE);
      6'd36:   return step(OP_SHR,  18, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);

      // Signed operands
      6'd37:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_ZERO, AB_RC, SUB_IF_NEGATIVE_STORE, CAP_STORE_E);
      6'd38:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_ZERO, AB_RD, SUB_IF_NEGATIVE_STORE, CAP_RC);
      6'd39:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_ZERO, AB_RE, SUB_IF_NEGATIVE_STORE, CAP_RD);
      6'd40:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_RA,   AB_RB, SUB_ALWAYS,            CAP_RE);

      // Orientation and eigenvalues
      6'd41:   return step(OP_VEC,  24, XL_PREROTATE, YL_PREROTATE, ZL_PREROTATE, AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd42:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_RA,   AB_RB, SUB_NEVER,             CAP_THETA);
      6'd43:   return step(OP_MULR, 16, XL_POSITIVE,  YL_ZERO,      ZL_GAIN,      AA_Y,    AB_X,  SUB_NEVER,             CAP_TRACE);
      6'd44:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_RA,   AB_Y,  SUB_NEVER,             CAP_MAGNITUDE);
      6'd45:   return step(OP_ALU,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_RA,   AB_RB, SUB_ALWAYS,            CAP_LAMBDA1);

      // Time covariance along the major axis
      6'd46:   return step(OP_ROT,  24, XL_RD,        YL_RE,        ZL_THETA,     AA_Y,    AB_X,  SUB_NEVER,             CAP_LAMBDA2);
      6'd47:   return step(OP_MULR, 16, XL_MAGNITUDE, YL_ZERO,      ZL_GAIN,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);

      // Length and width
      6'd48:   return step(OP_SQRT, 24, XL_RC16,      YL_ZERO,      ZL_ZERO,      AA_Y,    AB_X,  SUB_NEVER,             CAP_GRADIENT_MAGNITUDE);
      6'd49:   return step(OP_SHL,  19, XL_KEEP,      YL_Z,         ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd50:   return step(OP_DIV,  17, XL_Q16,       YL_KEEP,      ZL_ZERO,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd51:   return step(OP_SQRT, 24, XL_RB16,      YL_ZERO,      ZL_ZERO,      AA_Y,    AB_X,  SUB_NEVER,             CAP_LENGTH);
      6'd52:   return step(OP_SHL,  19, XL_KEEP,      YL_Z,         ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd53:   return step(OP_DIV,  17, XL_Q16,       YL_KEEP,      ZL_ZERO,      AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);

      // Gradient, centroid and mean time
      6'd54:   return step(OP_DIV,  17, XL_RC16,      YL_RD5,       ZL_ZERO,      AA_Y,    AB_X,  SUB_NEVER,             CAP_WIDTH);
      6'd55:   return step(OP_DIV,  17, XL_Q16,       YL_SU9,       ZL_ZERO,      AA_Y,    AB_X,  SUB_NEVER,             CAP_GRADIENT);
      6'd56:   return step(OP_DIV,  17, XL_Q16,       YL_SV10,      ZL_ZERO,      AA_Y,    AB_X,  SUB_NEVER,             CAP_COG_X);
      6'd57:   return step(OP_MULR, 15, XL_Z,         YL_ZERO,      ZL_COS30,     AA_Y,    AB_X,  SUB_NEVER,             CAP_NONE);
      6'd58:   return step(OP_DIV,  17, XL_Q16,       YL_ST4,       ZL_ZERO,      AA_Y,    AB_X,  SUB_NEVER,             CAP_COG_Y);
      default: return step(OP_END,   1, XL_KEEP,      YL_KEEP,      ZL_KEEP,      AA_Y,    AB_X,  SUB_NEVER,             CAP_MEAN_TIME);
    endcase
  endfunction

  // Cycles from the first load cycle to the end step's load cycle
  function automatic int program_cycles();
    int cycles;
    cycles = 0;
    for (int pc = 0; pc < PROGRAM_STEPS - 1; pc++) begin
      cycles += 1 + int'(program_step(6'(pc)).count);
    end
    return cycles + 1;
  endfunction

endpackage
