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

endpackage
