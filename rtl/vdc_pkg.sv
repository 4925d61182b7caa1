// Shared constants of the cache core

package vdc_pkg;

  // fault kinds on the response port
  localparam logic [1:0] FAULT_RIGHTS = 2'd0;
  localparam logic [1:0] FAULT_ALIGN = 2'd1;
  localparam logic [1:0] FAULT_MEMORY = 2'd2;

  // error log kinds
  localparam logic [1:0] ERROR_FILL = 2'd0;
  localparam logic [1:0] ERROR_WRITE_BACK = 2'd1;
  localparam logic [1:0] ERROR_TAG_PARITY = 2'd2;

  // tag entry layout: tag[49:0], valid, dirty, parity, zero above
  localparam int TAG_VALID = 50;
  localparam int TAG_DIRTY = 51;
  localparam int TAG_PARITY = 52;

endpackage
