package c2c_tb_pkg;

  localparam logic [31:0] ID_VALUE = 32'hC2C0_0104;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PITCH = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CORRECTION = 12'h014;
  localparam logic [11:0] ADDR_ROWSUM = 12'h018;
  localparam logic [11:0] ADDR_ROWCOUNT = 12'h01C;
  localparam logic [11:0] ADDR_NONZERO = 12'h020;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_TRACKING = 32'h2;
  localparam logic [31:0] CTRL_HEAD = 32'h4;

  localparam int PITCH_RESET = 640;
  localparam int GAIN_RESET = 4;

  // cubic kernel, a = -0.5, as tabulated in the interface document
  localparam logic [31:0] COEF_RESET [32] = '{
    32'h00004000, 32'h000140FF, 32'h000240FE, 32'h00043EFE,
    32'h00063DFD, 32'hFF083DFC, 32'hFF0A3BFC, 32'hFF0C39FC,
    32'hFE0F38FB, 32'hFE1136FB, 32'hFE1433FB, 32'hFE1631FB,
    32'hFD192FFB, 32'hFD1C2CFB, 32'hFD1E29FC, 32'hFC2127FC,
    32'hFC2424FC, 32'hFC2721FC, 32'hFC291EFD, 32'hFB2C1CFD,
    32'hFB2F19FD, 32'hFB3116FE, 32'hFB3314FE, 32'hFB3611FE,
    32'hFB380FFE, 32'hFC390CFF, 32'hFC3B0AFF, 32'hFC3D08FF,
    32'hFD3D0600, 32'hFE3E0400, 32'hFE400200, 32'hFF400100
  };

  function automatic int coefficient(logic [31:0] word, int tap);
    logic [7:0] field;
    field = word[8*tap +: 8];
    return int'($signed(field));
  endfunction

  function automatic int interpolate(logic [31:0] word, int p0, int p1, int p2, int p3);
    int sum;
    sum = coefficient(word, 0) * p0 + coefficient(word, 1) * p1
        + coefficient(word, 2) * p2 + coefficient(word, 3) * p3 + 32;
    sum = sum >>> 6;
    if (sum < 0)
      sum = 0;
    if (sum > 255)
      sum = 255;
    return sum;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic int arbitrate(int forward, int back);
    if ((forward > 0 && back < 0) || (forward < 0 && back > 0))
      return 0;
    if (magnitude(forward) <= magnitude(back))
      return forward;
    return back;
  endfunction

  function automatic int shift_toward_zero(int sum, int gain);
    if (sum < 0)
      return -((-sum) >>> gain);
    return sum >>> gain;
  endfunction

  function automatic int clamp_correction(int value);
    if (value < -32)
      return -32;
    if (value > 32)
      return 32;
    return value;
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = 32'h2545_F491;
    h = (h ^ a) * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = (h ^ b) * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    h = (h ^ c) * 32'hC2B2_AE3D;
    h = h ^ (h >> 16);
    h = (h ^ d) * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    return h;
  endfunction

endpackage
