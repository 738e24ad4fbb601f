// ============================================================================
// sfu_tb_float.svh : FP32 decoding and accuracy checks for the testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Codes and constants
// ----------------------------------------------------------------------------
localparam logic [2:0]  FUNC_RCP  = 3'd0;
localparam logic [2:0]  FUNC_RSQ  = 3'd1;
localparam logic [2:0]  FUNC_LOG2 = 3'd2;
localparam logic [2:0]  FUNC_EXP2 = 3'd3;
localparam logic [2:0]  FUNC_SIN  = 3'd4;

localparam logic [31:0] F32_NAN      = 32'h7FC0_0000;
localparam logic [31:0] F32_POS_INF  = 32'h7F80_0000;
localparam logic [31:0] F32_NEG_INF  = 32'hFF80_0000;
localparam logic [31:0] F32_POS_ZERO = 32'h0000_0000;
localparam logic [31:0] F32_NEG_ZERO = 32'h8000_0000;
localparam logic [31:0] F32_ONE      = 32'h3F80_0000;

localparam real         TWO_PI       = 6.283185307179586;

function automatic string func_name(input logic [2:0] func);
    case (func)
        FUNC_RCP:  return "RCP";
        FUNC_RSQ:  return "RSQ";
        FUNC_LOG2: return "LOG2";
        FUNC_EXP2: return "EXP2";
        FUNC_SIN:  return "SIN";
        default:   return $sformatf("RESERVED%0d", func);
    endcase
endfunction

// ----------------------------------------------------------------------------
// Classification and value
// ----------------------------------------------------------------------------
function automatic bit f32_is_nan(input logic [31:0] w);
    return w[30:23] == 8'hFF && w[22:0] != 23'd0;
endfunction

function automatic bit f32_is_inf(input logic [31:0] w);
    return w[30:0] == 31'h7F80_0000;
endfunction

function automatic bit f32_is_zero(input logic [31:0] w);
    return w[30:0] == 31'd0;
endfunction

function automatic bit f32_is_subnormal(input logic [31:0] w);
    return w[30:23] == 8'd0 && w[22:0] != 23'd0;
endfunction

function automatic real pow2(input int e);
    return $pow(2.0, real'(e));
endfunction

function automatic real f32_value(input logic [31:0] w);
    real magnitude;
    if (w[30:23] == 8'd0)
        magnitude = real'(w[22:0]) * pow2(-149);
    else
        magnitude = real'({1'b1, w[22:0]}) * pow2(int'(w[30:23]) - 150);
    return w[31] ? -magnitude : magnitude;
endfunction

function automatic real abs_real(input real a);
    return (a < 0.0) ? -a : a;
endfunction

// Unit in the last place of the FP32 format at magnitude a
function automatic real f32_ulp(input real a);
    int e;
    a = abs_real(a);
    if (a < pow2(-126))
        return pow2(-149);
    if (a >= pow2(128))
        return pow2(104);
    e = $rtoi($floor($ln(a) / $ln(2.0)));
    while (pow2(e) > a)
        e--;
    while (pow2(e + 1) <= a)
        e++;
    return pow2(e - 23);
endfunction

// Nearest FP32 to a real, ties to even, for building operands
function automatic logic [31:0] f32_from_real(input real a);
    logic        sign;
    int          e;
    real         scaled;
    longint      mantissa;
    real         fraction;
    sign = (a < 0.0);
    a    = abs_real(a);
    if (a == 0.0)
        return {sign, 31'd0};
    if (a >= pow2(128))
        return {sign, 31'h7F80_0000};
    e = $rtoi($floor($ln(a) / $ln(2.0)));
    while (pow2(e) > a)
        e--;
    while (pow2(e + 1) <= a)
        e++;
    if (e < -126)
        e = -126;
    scaled   = a / pow2(e - 23);
    mantissa = longint'($floor(scaled));
    fraction = scaled - real'(mantissa);
    if (fraction > 0.5 || (fraction == 0.5 && mantissa[0]))
        mantissa++;
    if (mantissa >= 64'd16777216) begin
        mantissa = mantissa >> 1;
        e++;
    end
    if (e > 127)
        return {sign, 31'h7F80_0000};
    if (mantissa < 64'd8388608)
        return {sign, 8'd0, mantissa[22:0]};
    return {sign, 8'(e + 127), mantissa[22:0]};
endfunction

// ----------------------------------------------------------------------------
// Reference results
// ----------------------------------------------------------------------------
// Exact results for special operands and the exact cases of the datapath,
// or 0 when the result is not exact. A subnormal operand counts as a zero of
// its sign while flush is set.
function automatic bit special_result(input logic [2:0] func, input logic [31:0] x,
                                      input bit flush, output logic [31:0] result);
    logic negative;
    negative = x[31];
    result   = F32_NAN;
    if (func > FUNC_SIN || f32_is_nan(x))
        return 1'b1;

    if (f32_is_inf(x)) begin
        case (func)
            FUNC_RCP:  result = negative ? F32_NEG_ZERO : F32_POS_ZERO;
            FUNC_RSQ:  result = negative ? F32_NAN      : F32_POS_ZERO;
            FUNC_LOG2: result = negative ? F32_NAN      : F32_POS_INF;
            FUNC_EXP2: result = negative ? F32_POS_ZERO : F32_POS_INF;
            default:   result = F32_NAN;
        endcase
        return 1'b1;
    end

    if (f32_is_zero(x) || (flush && f32_is_subnormal(x))) begin
        case (func)
            FUNC_RCP:  result = negative ? F32_NEG_INF  : F32_POS_INF;
            FUNC_RSQ:  result = negative ? F32_NEG_INF  : F32_POS_INF;
            FUNC_LOG2: result = F32_NEG_INF;
            FUNC_EXP2: result = F32_ONE;
            default:   result = negative ? F32_NEG_ZERO : F32_POS_ZERO;
        endcase
        return 1'b1;
    end

    if (negative && (func == FUNC_RSQ || func == FUNC_LOG2))
        return 1'b1;

    if (func == FUNC_SIN)
        return sine_exact(x, result);
    return power_exact(func, x, flush, result);
endfunction

// SIN of a multiple of a quarter turn
function automatic bit sine_exact(input logic [31:0] x, output logic [31:0] result);
    real value;
    real turns;
    value  = f32_value(x);
    turns  = value - $floor(value);
    result = F32_POS_ZERO;
    if (turns == 0.0 || turns == 0.5)
        return 1'b1;
    result = (turns == 0.25) ? F32_ONE : {1'b1, F32_ONE[30:0]};
    return turns == 0.25 || turns == 0.75;
endfunction

// RCP, RSQ and LOG2 of powers of two, EXP2 of integers and the range limits
function automatic bit power_exact(input logic [2:0] func, input logic [31:0] x, input bit flush,
                                   output logic [31:0] result);
    int  k;
    bit  power;
    real value;
    value = f32_value(x);
    power = 1'b0;
    k     = 0;
    if (x[30:23] != 8'd0 && x[22:0] == 23'd0) begin
        power = 1'b1;
        k     = int'(x[30:23]) - 127;
    end
    else if (x[30:23] == 8'd0 && $onehot(x[22:0])) begin
        power = 1'b1;
        k     = $clog2(x[22:0]) - 149;
    end

    result = F32_NAN;
    case (func)
        FUNC_RCP: begin
            if (abs_real(value) <= pow2(-128))
                result = {x[31], F32_POS_INF[30:0]};
            else if (power) begin
                result     = f32_from_real(pow2(-k));
                result[31] = x[31];
            end
            else
                return 1'b0;
        end
        FUNC_RSQ: begin
            if (!power || k % 2 != 0)
                return 1'b0;
            result = f32_from_real(pow2(-k / 2));
        end
        FUNC_LOG2: begin
            if (!power)
                return 1'b0;
            result = f32_from_real(real'(k));
        end
        FUNC_EXP2: begin
            if (value >= 128.0)
                result = F32_POS_INF;
            else if (value <= -150.0)
                result = F32_POS_ZERO;
            else if (value == $floor(value) && value >= -149.0)
                result = f32_from_real(pow2($rtoi(value)));
            else
                return 1'b0;
        end
        default:
            return 1'b0;
    endcase
    if (flush && f32_is_subnormal(result))
        result = {result[31], 31'd0};
    return 1'b1;
endfunction

function automatic real reference_value(input logic [2:0] func, input real x);
    real turns;
    case (func)
        FUNC_RCP:  return 1.0 / x;
        FUNC_RSQ:  return 1.0 / $sqrt(x);
        FUNC_LOG2: return $ln(x) / $ln(2.0);
        FUNC_EXP2: return (x > 1000.0) ? pow2(1100) : (x < -1100.0) ? 0.0 : $pow(2.0, x);
        default: begin
            // x is an FP32 value, so the reduction to [-0.5, 0.5] is exact
            turns = x - $floor(x + 0.5);
            return $sin(TWO_PI * turns);
        end
    endcase
endfunction

// ----------------------------------------------------------------------------
// Accuracy check
// ----------------------------------------------------------------------------
// Returns an empty string when result r meets the accuracy of the function
// for operand x, else a short description of the fault.
function automatic string accuracy_fault(input logic [2:0] func, input bit flush,
                                         input logic [31:0] x, input logic [31:0] r);
    logic [31:0] special;
    real         exact;
    real         value;
    real         error;
    real         allowed;
    real         limit;

    if ($isunknown(r))
        return "unknown bits";
    if (special_result(func, x, flush, special)) begin
        if (r === special)
            return "";
        return $sformatf("expected exactly %08h", special);
    end
    if (f32_is_nan(r))
        return "NaN for an ordinary operand";
    if (flush && f32_is_subnormal(r))
        return "subnormal result with flush set";

    exact = reference_value(func, f32_value(x));

    if (func == FUNC_SIN) begin
        if (f32_is_inf(r))
            return "infinite sine";
        if (r == F32_NEG_ZERO)
            return "negative zero sine for an operand other than -0";
        error = abs_real(f32_value(r) - exact);
        if (error <= pow2(-22))
            return "";
        return $sformatf("error %g above 2^-22 (exact %g)", error, exact);
    end

    allowed = (func == FUNC_RCP || func == FUNC_RSQ) ? 1.0 : 2.0;

    // Far beyond the format only infinity is acceptable
    if (abs_real(exact) >= pow2(128) * (1.0 + pow2(-20))) begin
        if (f32_is_inf(r) && r[31] == (exact < 0.0))
            return "";
        return $sformatf("expected infinity (exact %g)", exact);
    end

    if (exact != 0.0 && r[31] != (exact < 0.0))
        return $sformatf("wrong sign (exact %g)", exact);
    if (exact == 0.0 && r[31])
        return "negative result for an exact zero";

    // With flush set a result below the normal range may become zero
    limit = pow2(-126) + allowed * pow2(-149);
    if (flush && f32_is_zero(r) && abs_real(exact) < limit)
        return "";

    value = f32_is_inf(r) ? (r[31] ? -pow2(128) : pow2(128)) : f32_value(r);
    if (abs_real(exact) > pow2(128))
        exact = (exact < 0.0) ? -pow2(128) : pow2(128);
    error = abs_real(value - exact) / f32_ulp(exact);
    if (error <= allowed)
        return "";
    return $sformatf("%0.3f ulp from exact %g", error, exact);
endfunction
