module vpk_mbist_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = 7,
  parameter int CHECK_DELAY = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // test commands
  input  logic                  test_mode,
  input  logic                  test_valid,
  input  logic                  test_select,
  input  logic                  test_write,
  input  logic [ADDR_WIDTH-1:0] test_addr,
  input  logic                  test_data,
  input  logic                  test_clear,

  // functional side
  input  logic                  func_read_enable,
  input  logic [ADDR_WIDTH-1:0] func_read_addr,
  input  logic                  func_write_enable,
  input  logic [ADDR_WIDTH-1:0] func_write_addr,
  input  logic [WIDTH-1:0]      func_write_data,

  // macro side
  output logic                  ram_read_enable,
  output logic [ADDR_WIDTH-1:0] ram_read_addr,
  output logic                  ram_write_enable,
  output logic [ADDR_WIDTH-1:0] ram_write_addr,
  output logic [WIDTH-1:0]      ram_write_data,
  input  logic [WIDTH-1:0]      check_data,

  output logic                  fail
);

  logic test_read_now;
  logic test_write_now;
  logic [CHECK_DELAY-1:0] check_pending;
  logic [CHECK_DELAY-1:0] check_expected;
  logic mismatch;

  assign test_read_now = test_valid & test_select & ~test_write;
  assign test_write_now = test_valid & test_select & test_write;

  // one mux level in front of every macro input
  assign ram_read_enable = test_mode ? test_read_now : func_read_enable;
  assign ram_read_addr = test_mode ? test_addr : func_read_addr;
  assign ram_write_enable = test_mode ? test_write_now : func_write_enable;
  assign ram_write_addr = test_mode ? test_addr : func_write_addr;
  assign ram_write_data = test_mode ? {WIDTH{test_data}} : func_write_data;

  // the expected background travels with the read until its data is captured
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_pending <= '0;
    end else begin
      check_pending <= CHECK_DELAY'({check_pending, test_mode & test_read_now});
    end
  end

  always_ff @(posedge clk) begin
    check_expected <= CHECK_DELAY'({check_expected, test_data});
  end

  assign mismatch = |(check_data ^ {WIDTH{check_expected[CHECK_DELAY-1]}});

  // sticky fail bit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (test_clear) begin
      fail <= 1'b0;
    end else if (check_pending[CHECK_DELAY-1] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
