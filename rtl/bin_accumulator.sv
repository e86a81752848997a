module bin_accumulator
  import wear_evm_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  bin_product_t       product,
  input  logic               first,
  input  logic               last,
  input  logic signed [18:0] x_real,
  input  logic signed [18:0] x_imag,
  input  logic signed [18:0] y_real,
  input  logic signed [18:0] y_imag,
  output logic               complete,
  output logic [49:0]        sum_xx,
  output logic [41:0]        sum_yy,
  output logic [49:0]        sum_cross_real,
  output logic [49:0]        sum_cross_imag
);

  typedef struct packed {
    logic         valid;
    bin_product_t product;
    logic         first;
    logic         last;
  } tag_t;

  // operand registers for xx = Xr Xr + Xi Xi, yy = Yr Yr + Yi Yi, Re xy = Yr Xr + Yi Xi and
  // Im xy = Yi Xr - Yr Xi
  tag_t               operand_tag;
  logic signed [18:0] first_multiplicand;
  logic signed [18:0] first_multiplier;
  logic signed [18:0] second_multiplicand;
  logic signed [18:0] second_multiplier;
  logic               second_negate;

  always_ff @(posedge clk) begin
    case (product)
      PRODUCT_XX: begin
        first_multiplicand <= x_real;
        second_multiplicand <= x_imag;
      end
      PRODUCT_YY, PRODUCT_CROSS_REAL: begin
        first_multiplicand <= y_real;
        second_multiplicand <= y_imag;
      end
      default: begin
        first_multiplicand <= y_imag;
        second_multiplicand <= y_real;
      end
    endcase
    first_multiplier <= (product == PRODUCT_YY) ? y_real : x_real;
    second_multiplier <= (product == PRODUCT_YY) ? y_imag : x_imag;
    second_negate <= (product == PRODUCT_CROSS_IMAG);
  end

  always_ff @(posedge clk) begin
    operand_tag <= {valid, product, first, last};
    if (reset) begin
      operand_tag.valid <= 1'b0;
    end
  end

  // two products in carry-save form
  logic [38:0] first_sum;
  logic [38:0] first_carry;
  logic [38:0] second_sum;
  logic [38:0] second_carry;

  booth_multiplier #(
    .PRODUCTS (1),
    .A_WIDTH  (19),
    .B_WIDTH  (20),
    .WIDTH    (39)
  ) u_first (
    .multiplicand (first_multiplicand),
    .multiplier   (20'(first_multiplier)),
    .negate       (1'b0),
    .sum          (first_sum),
    .carry        (first_carry)
  );

  booth_multiplier #(
    .PRODUCTS (1),
    .A_WIDTH  (19),
    .B_WIDTH  (20),
    .WIDTH    (39)
  ) u_second (
    .multiplicand (second_multiplicand),
    .multiplier   (20'(second_multiplier)),
    .negate       (second_negate),
    .sum          (second_sum),
    .carry        (second_carry)
  );

  // The top two bits of a sum row are always 1 at these widths. They are put back after the
  // row registers, so that no register holds a one that synthesis removes.
  tag_t        row_tag;
  logic [36:0] first_sum_row;
  logic [38:0] first_carry_row;
  logic [36:0] second_sum_row;
  logic [38:0] second_carry_row;

  always_ff @(posedge clk) begin
    first_sum_row <= first_sum[36:0];
    first_carry_row <= first_carry;
    second_sum_row <= second_sum[36:0];
    second_carry_row <= second_carry;
    row_tag <= operand_tag;
    if (reset) begin
      row_tag.valid <= 1'b0;
    end
  end

  logic [38:0] rows [4];

  assign rows[0] = {2'b11, first_sum_row};
  assign rows[1] = first_carry_row;
  assign rows[2] = {2'b11, second_sum_row};
  assign rows[3] = second_carry_row;

  // four rows to two, then one carry-select add
  logic [38:0] row_sum;
  logic [38:0] row_carry;

  always_comb begin
    logic [38:0] partial_sum;
    logic [38:0] partial_carry;
    partial_sum = rows[0] ^ rows[1] ^ rows[2];
    partial_carry = {(rows[0][37:0] & rows[1][37:0]) | (rows[0][37:0] & rows[2][37:0])
                     | (rows[1][37:0] & rows[2][37:0]), 1'b0};
    row_sum = partial_sum ^ partial_carry ^ rows[3];
    row_carry = {(partial_sum[37:0] & partial_carry[37:0]) | (partial_sum[37:0] & rows[3][37:0])
                 | (partial_carry[37:0] & rows[3][37:0]), 1'b0};
  end

  // a sum of two 19 x 19 products reaches 2^37, so it needs 39 bits
  tag_t               product_tag;
  logic signed [38:0] product_value;

  always_ff @(posedge clk) begin
    product_value <= 39'(select_sum(50'(row_sum), 50'(row_carry), 1'b0));
    product_tag <= row_tag;
    if (reset) begin
      product_tag.valid <= 1'b0;
    end
  end

  // the four sums share one adder, since one product arrives a cycle
  logic [49:0] base;
  logic [49:0] total;

  always_comb begin
    case (product_tag.product)
      PRODUCT_XX:         base = sum_xx;
      PRODUCT_YY:         base = 50'(sum_yy);
      PRODUCT_CROSS_REAL: base = sum_cross_real;
      default:            base = sum_cross_imag;
    endcase
    if (product_tag.first) begin
      base = '0;
    end
    total = select_sum(base, 50'(product_value), 1'b0);
  end

  always_ff @(posedge clk) begin
    if (product_tag.valid) begin
      case (product_tag.product)
        PRODUCT_XX:         sum_xx <= total;
        PRODUCT_YY:         sum_yy <= total[41:0];
        PRODUCT_CROSS_REAL: sum_cross_real <= total;
        default:            sum_cross_imag <= total;
      endcase
    end
  end

  // the last bin's last product is Im xy
  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 1'b0;
    end else begin
      complete <= product_tag.valid && product_tag.last && (product_tag.product == PRODUCT_CROSS_IMAG);
    end
  end

endmodule
