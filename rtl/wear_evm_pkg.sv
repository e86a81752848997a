package wear_evm_pkg;

  // correlation array width, chosen from the first synthesis
  parameter int MAC_COLUMNS = 1;

  parameter int LANES = 4;
  parameter int BUFFER_ENTRIES = 8;
  parameter int REFERENCE_ENTRIES = 72;
  parameter int BATCH_SAMPLES = 64;
  parameter int CORRELATION_TERMS = 55;
  parameter int FFT_POINTS = 4096;
  parameter int RESOURCE_BLOCKS = 273;

  // reset values of the cadence registers: 983.04 MSPS from 1,062.5 MHz
  parameter logic [15:0] CADENCE_STEP = 16'd49152;
  parameter logic [15:0] CADENCE_MODULUS = 16'd53125;

  // products of the rb unit's bin datapath, one a cycle
  typedef enum logic [1:0] {
    PRODUCT_XX, PRODUCT_YY, PRODUCT_CROSS_REAL, PRODUCT_CROSS_IMAG
  } bin_product_t;

  // carry-select add in four 13-bit segments, each formed for both carries, to keep the carry
  // chain short; the and-or picks stop synthesis from folding a segment pair back into one adder
  function automatic logic [49:0] select_sum(logic [49:0] a, logic [49:0] b, logic carry_in);
    logic [51:0] wide_a;
    logic [51:0] wide_b;
    logic [51:0] result;
    logic        carry;
    wide_a = {2'b00, a};
    wide_b = {2'b00, b};
    carry = carry_in;
    for (int segment = 0; segment < 4; segment++) begin
      logic [13:0] plain;
      logic [13:0] carried;
      plain = {1'b0, wide_a[13*segment +: 13]} + {1'b0, wide_b[13*segment +: 13]};
      // a - ~b is a + b + 1 in one adder
      carried = {1'b0, wide_a[13*segment +: 13]} - ~{1'b0, wide_b[13*segment +: 13]};
      result[13*segment +: 13] = ({13{!carry}} & plain[12:0]) | ({13{carry}} & carried[12:0]);
      carry = (!carry && plain[13]) || (carry && carried[13]);
    end
    return result[49:0];
  endfunction

endpackage
