// ============================================================================
// psa_tb_pkg.sv : test pulse model and fill beat packing
// ============================================================================

package psa_tb_pkg;

  import psa_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------

  localparam int ROUND_TRIP      = 32;
  localparam int FILL_DEADLINE   = 4000;
  localparam int FILL_MARGIN     = 100;
  localparam int FINE_BEATS      = FINE_POINTS * BEATS_PER_POINT;
  localparam int SHORT_FINE      = FINE_BEATS - 4;
  localparam int LONG_FINE       = FINE_BEATS + 4;
  localparam int STRAY_BEATS     = 40;

  // Core reset at the top's ports, in rising edges of clk after rst_n
  // falls or rises, and the register reset in edges of reg_clk
  localparam int CORE_ASSERT_EDGE  = 3;
  localparam int CORE_RELEASE_EDGE = 9;
  localparam int REG_ASSERT_EDGE   = 2;
  localparam int REG_RELEASE_EDGE  = 5;

  // From an unknown start, the edges with the reset input low from which
  // the core outputs, reg_ack and reg_rdata hold their reset values
  localparam int CORE_START_EDGE   = 5;
  localparam int ACK_START_EDGE    = 3;
  localparam int RDATA_START_EDGE  = 4;

  typedef enum int {
    FAULT_NONE  = 0,
    FAULT_SHORT = 1,
    FAULT_LONG  = 2
  } fault_kind_t;

  // --------------------------------------------------------------------------
  // Grid points
  // --------------------------------------------------------------------------

  function automatic int coarse_count(int crystal_type, int segment);
    return 27 + ((5 * crystal_type + segment) % 24);
  endfunction

  function automatic int coarse_x(int k, int segment);
    return 3 * (1 + k % 4) + 12 * (segment % 3);
  endfunction

  function automatic int coarse_y(int k, int segment);
    return 3 * (1 + (k / 4) % 4) + 12 * ((segment / 3) % 3);
  endfunction

  function automatic int coarse_z(int k, int segment);
    return 3 * (1 + k / 12) + 12 * ((segment / 6) % 3);
  endfunction

  function automatic bit coarse_valid(int k, int segment, int crystal_type);
    return ((7 * k + segment + crystal_type) % 17) != 5;
  endfunction

  function automatic int fine_dx(int i);
    return i / 25 - 2;
  endfunction

  function automatic int fine_dy(int i);
    return (i / 5) % 5 - 2;
  endfunction

  function automatic int fine_dz(int i);
    return i % 5 - 2;
  endfunction

  function automatic bit in_crystal(int x, int y, int z);
    return x >= 0 && x <= 39 && y >= 0 && y <= 39 && z >= 0 && z <= 39;
  endfunction

  // --------------------------------------------------------------------------
  // Basis samples
  // --------------------------------------------------------------------------

  // Constant before the pulse starts
  function automatic int ripple(int x, int y, int z, int crystal_type,
                                int segment, int trace, int u);
    int step;

    step = u < 0 ? 0 : u;
    return ((5 * x + 7 * y + 11 * z + 13 * segment + 3 * crystal_type + 9 * trace
             + 21 * step) % 16) - 8;
  endfunction

  // Trace 0 is the segment, 1 to 4 the neighbours n0 to n3, 5 the core.
  function automatic int basis_sample(int x, int y, int z, int crystal_type,
                                      int segment, int trace, int j);
    int u;
    int rise;
    int amplitude;
    int magnitude;
    int v;
    int ring;

    u    = j - REFERENCE_SAMPLE;
    rise = 2 + ((x + y + z + 2 * crystal_type) >> 2);
    ring = segment / 6;

    if (trace == 0 || trace == 5) begin
      if (u < 0)
        return 0;
      if (u < rise)
        return (256 * u) / rise;
      return 256;
    end

    if ((trace == 3 && ring == 0) || (trace == 4 && ring == 5))
      return 0;

    amplitude = ((x * (trace + 1) + y * (trace + 3) + z * (2 * trace + 1)
                  + segment + 5 * crystal_type) % 61) - 30;
    if (u >= 0 && u < rise)
      v = u;
    else if (u >= rise && u < 2 * rise)
      v = 2 * rise - u;
    else
      v = 0;

    magnitude = amplitude < 0 ? -amplitude : amplitude;
    magnitude = (magnitude * v) / rise;
    return (amplitude < 0 ? -magnitude : magnitude)
           + ripple(x, y, z, crystal_type, segment, trace, u);
  endfunction

  // --------------------------------------------------------------------------
  // Fill beat
  // --------------------------------------------------------------------------

  // Beat b of a point holds samples 48b to 48b+47, word w the twelve from
  // 48b+12w. Coordinates go out modulo 64, and an invalid fine point outside
  // the crystal takes its samples from those sent coordinates.
  function automatic logic [FILL_WIDTH-1:0] fill_beat(
      logic        bank,
      logic        phase,
      logic [1:0]  sequence_number,
      int          crystal_type,
      int          segment,
      int          x,
      int          y,
      int          z,
      bit          point_valid,
      int          beat);
    logic [FILL_WIDTH-1:0] data;
    logic [5:0]            x_sent;
    logic [5:0]            y_sent;
    logic [5:0]            z_sent;
    int                    n;
    int                    value;

    x_sent = 6'(x);
    y_sent = 6'(y);
    z_sent = 6'(z);
    data   = '0;

    for (int w = 0; w < 4; w++) begin
      for (int q = 0; q < WORD_SAMPLES; q++) begin
        n     = 48 * beat + 12 * w + q;
        value = basis_sample(int'(x_sent), int'(y_sent), int'(z_sent),
                             crystal_type, segment, n / TRACE_LENGTH,
                             n % TRACE_LENGTH);
        data[128 * w + BASIS_WIDTH * q +: BASIS_WIDTH] = BASIS_WIDTH'(value);
      end
    end

    data[FILL_TAG_LSB + 3]      = bank;
    data[FILL_TAG_LSB + 2]      = phase;
    data[FILL_TAG_LSB +: 2]     = sequence_number;

    if (beat == 0) begin
      data[FILL_X_LSB +: 6] = x_sent;
      data[FILL_Y_LSB +: 6] = y_sent;
      data[FILL_Z_LSB +: 6] = z_sent;
    end
    if (beat == 1)
      data[FILL_VALID_BIT] = point_valid;

    return data;
  endfunction

endpackage
