// Derotator: turns each stream element by minus its accumulated phase
//
// The phase starts at zero on the first element of a stream and grows by the
// stream's frequency on every later element. The top eight bits of the phase
// register address the cosine and sine tables as the element arrives, then
// four 8x8 products are formed and rounded back to 8 bits with saturation.
// Three register stages, element flags alongside.
module sfs_derotator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire        in_sffi,
  input  wire [7:0]  in_i,
  input  wire [7:0]  in_q,
  input  wire [15:0] in_freq,
  output reg         out_valid,
  output reg         out_first,
  output reg         out_sffi,
  output reg  [7:0]  out_i,
  output reg  [7:0]  out_q
);

  // Phase accumulator, holding the phase of the next element
  reg  [15:0] phase;
  reg  [15:0] increment;
  wire [7:0]  angle = in_first ? 8'd0 : phase[15:8];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
      increment <= 16'd0;
    end else if (in_valid) begin
      if (in_first) begin
        increment <= in_freq;
        phase <= in_freq;
      end else begin
        phase <= phase + increment;
      end
    end
  end

  // Table lookup
  wire [7:0] cosine;
  wire [7:0] sine;

  sfs_sine_table u_cosine (
    .phase (angle + 8'd64),
    .sine  (cosine)
  );

  sfs_sine_table u_sine (
    .phase (angle),
    .sine  (sine)
  );

  reg        table_valid;
  reg        table_first;
  reg        table_sffi;
  reg  [7:0] table_cos;
  reg  [7:0] table_sin;
  reg  [7:0] table_i;
  reg  [7:0] table_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_first <= 1'b0;
      table_sffi <= 1'b0;
    end else begin
      table_valid <= in_valid;
      table_first <= in_first;
      table_sffi <= in_sffi;
    end
  end

  always @(posedge clk) begin
    table_cos <= cosine;
    table_sin <= sine;
    table_i <= in_i;
    table_q <= in_q;
  end

  // Products
  reg        product_valid;
  reg        product_first;
  reg        product_sffi;
  reg [15:0] product_ic;
  reg [15:0] product_qs;
  reg [15:0] product_qc;
  reg [15:0] product_is;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_sffi <= 1'b0;
    end else begin
      product_valid <= table_valid;
      product_first <= table_first;
      product_sffi <= table_sffi;
    end
  end

  always @(posedge clk) begin
    product_ic <= $signed(table_i) * $signed(table_cos);
    product_qs <= $signed(table_q) * $signed(table_sin);
    product_qc <= $signed(table_q) * $signed(table_cos);
    product_is <= $signed(table_i) * $signed(table_sin);
  end

  // Rounding and saturation, the seven fraction bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] sum_i = {product_ic[15], product_ic} + {product_qs[15], product_qs} + 17'd64;
  wire [16:0] sum_q = {product_qc[15], product_qc} - {product_is[15], product_is} + 17'd64;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [9:0]  scaled_i = sum_i[16:7];
  wire [9:0]  scaled_q = sum_q[16:7];

  function automatic [7:0] saturate (input [9:0] value);
    if ($signed(value) > 10'sd127) begin
      saturate = 8'd127;
    end else if ($signed(value) < -10'sd127) begin
      saturate = 8'h81;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_sffi <= 1'b0;
    end else begin
      out_valid <= product_valid;
      out_first <= product_first;
      out_sffi <= product_sffi;
    end
  end

  always @(posedge clk) begin
    out_i <= saturate(scaled_i);
    out_q <= saturate(scaled_q);
  end

endmodule
