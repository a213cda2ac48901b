// Beryl-CXD design package
package cxd_pkg;

  // correlator lanes per partition (accepted 6 to 20)
  localparam int LANES = 20;

  // correlator jobs per batch
  localparam int JOB_BUDGET = (3 * LANES) / 2;

  // taps per reference
  localparam int TAPS = 128;

  // references held in the reference RAM
  localparam int REFS = 32;

  // core clock cycles per sample period (30 MS/s at 1.44 GHz)
  localparam int SAMPLE_PERIOD = 48;

endpackage
