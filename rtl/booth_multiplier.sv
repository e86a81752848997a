module booth_multiplier #(
  parameter int PRODUCTS = 1,
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int WIDTH = 24
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0] multiplicand,
  input  logic [PRODUCTS-1:0][B_WIDTH-1:0] multiplier,
  input  logic [PRODUCTS-1:0]              negate,
  output logic [WIDTH-1:0]                 sum,
  output logic [WIDTH-1:0]                 carry
);

  // sum + carry equals the sum of the signed products, each negated where asked,
  // modulo 2^WIDTH. PRODUCTS is 1 or 2, and B_WIDTH must be even and at most
  // A_WIDTH + 1, which keeps the last negation bits clear of the sign constant.
  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = PRODUCTS * DIGITS + 1;

  function automatic int next_count(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    int remaining;
    levels = 0;
    remaining = count;
    while (remaining > 2) begin
      remaining = next_count(remaining);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // sign constant: every row carries its sign bit inverted and owes -2^(A_WIDTH) at its weight
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH+2*DIGITS+A_WIDTH:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - ((WIDTH+2*DIGITS+A_WIDTH+1)'(PRODUCTS) << (2 * digit + A_WIDTH));
    end
    return WIDTH'(total);
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // partial product rows
  wire [ROWS-1:0][WIDTH-1:0]          rows;
  wire [PRODUCTS-1:0][DIGITS-1:0]     negative;
  localparam int LAST = 2 * (DIGITS - 1);

  for (genvar product = 0; product < PRODUCTS; product++) begin : product_rows
    logic [A_WIDTH+1:0] extended;

    assign extended = {multiplicand[product][A_WIDTH-1], multiplicand[product], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_row
      logic             low;
      logic             middle;
      logic             high;
      logic             one;
      logic             two;
      logic [A_WIDTH:0] selected;

      if (digit == 0) begin : lowest
        assign low = 1'b0;
      end else begin : upper
        assign low = multiplier[product][2*digit-1];
      end
      assign middle = multiplier[product][2*digit];
      assign high = multiplier[product][2*digit+1];
      assign one = middle ^ low;
      assign two = (high && !middle && !low) || (!high && middle && low);
      assign negative[product][digit] = high ^ negate[product];

      // the sign bit goes in inverted, its weight is paid by the constant row
      for (genvar index = 0; index <= A_WIDTH; index++) begin : select
        if (index == A_WIDTH) begin : sign
          assign selected[index] = !(((one && extended[index+1]) || (two && extended[index])) ^ negative[product][digit]);
        end else begin : magnitude
          assign selected[index] = ((one && extended[index+1]) || (two && extended[index])) ^ negative[product][digit];
        end
      end

      // the +1 of a negated digit sits in a free bit of the next row
      for (genvar position = 0; position < WIDTH; position++) begin : place
        if (position >= 2 * digit && position <= 2 * digit + A_WIDTH) begin : product_bit
          assign rows[product*DIGITS+digit][position] = selected[position-2*digit];
        end else if (digit > 0 && position == 2 * digit - 2) begin : negate_bit
          assign rows[product*DIGITS+digit][position] = negative[product][digit-1];
        end else begin : empty
          assign rows[product*DIGITS+digit][position] = 1'b0;
        end
      end
    end
  end

  // constant row, with the +1 of each product's last digit
  for (genvar position = 0; position < WIDTH; position++) begin : constant_row
    if (position == LAST && PRODUCTS == 1) begin : last_single
      assign rows[ROWS-1][position] = negative[0][DIGITS-1];
    end else if (position == LAST) begin : last_sum
      assign rows[ROWS-1][position] = negative[0][DIGITS-1] ^ negative[PRODUCTS-1][DIGITS-1];
    end else if (position == LAST + 1 && PRODUCTS == 2) begin : last_carry
      assign rows[ROWS-1][position] = negative[0][DIGITS-1] && negative[PRODUCTS-1][DIGITS-1];
    end else begin : constant_bit
      assign rows[ROWS-1][position] = SIGN_CONSTANT[position];
    end
  end

  // carry-save tree
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = next_count(COUNT);

    logic [COUNT-1:0][WIDTH-1:0] incoming;
    logic [NEXT-1:0][WIDTH-1:0]  outgoing;

    if (level == 0) begin : first_level
      assign incoming = rows;
    end else begin : later_level
      assign incoming = reduce[level-1].outgoing;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = incoming[3*group];
      assign b = incoming[3*group+1];
      assign c = incoming[3*group+2];
      assign outgoing[2*group] = a ^ b ^ c;
      assign outgoing[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
      assign outgoing[2*GROUPS+rest] = incoming[3*GROUPS+rest];
    end
  end

  assign sum = reduce[LEVELS-1].outgoing[0];
  assign carry = reduce[LEVELS-1].outgoing[1];

endmodule
