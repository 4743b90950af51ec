// Register indices and crossing word layouts of the control pocket.
package riu_ctrl_pkg;

  // REGISTER INDICES (byte offset / 4)
  localparam logic [3:0] REG_CTRL          = 4'd0;
  localparam logic [3:0] REG_STATUS        = 4'd1;
  localparam logic [3:0] REG_EDGE_COUNT    = 4'd2;
  localparam logic [3:0] REG_SLICE_SHIFT   = 4'd3;
  localparam logic [3:0] REG_UNIQUE_COUNT0 = 4'd4;
  localparam logic [3:0] REG_UNIQUE_COUNT1 = 4'd5;
  localparam logic [3:0] REG_UNIQUE_COUNT2 = 4'd6;
  localparam logic [3:0] REG_UNIQUE_COUNT3 = 4'd7;
  localparam logic [3:0] REG_BATCH_CYCLES  = 4'd8;
  localparam logic [3:0] REG_SENSOR_CTRL   = 4'd9;
  localparam logic [3:0] REG_SENSOR_CODE   = 4'd10;
  localparam logic [3:0] REG_THROTTLE_MASK = 4'd11;
  localparam logic [3:0] REG_IRQ_ENABLE    = 4'd12;
  localparam logic [3:0] REG_IRQ_STATUS    = 4'd13;
  localparam logic [3:0] REG_LAST          = REG_IRQ_STATUS;

  // STATUS WORD, CORE TO FABRIC
  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_DONE          = 1;
  localparam int STATUS_ERR_TABLE     = 2;
  localparam int STATUS_ERR_LIST      = 3;
  localparam int STATUS_START_REFUSED = 4;
  localparam int STATUS_UNIQUE_COUNT  = 5;
  localparam int STATUS_BATCH_CYCLES  = 49;
  localparam int STATUS_EPOCH         = 81;
  localparam int STATUS_START_SEEN    = 82;
  localparam int STATUS_DONE_EVENT    = 83;
  localparam int STATUS_ERROR_EVENT   = 84;
  localparam int STATUS_LEVEL_WIDTH   = 83;
  localparam int STATUS_WIDTH         = 85;

  // SENSOR REPORT WORD, CORE TO FABRIC
  localparam int REPORT_ALARM_EVENT = 8;
  localparam int REPORT_WIDTH       = 9;

  // SETTINGS WORD, FABRIC TO CORE
  localparam int SETTINGS_ENABLE = 0;
  localparam int SETTINGS_TRIM   = 1;
  localparam int SETTINGS_MASK   = 7;
  localparam int SETTINGS_HOLD   = 8;
  localparam int SETTINGS_WIDTH  = 16;

  // START WORD, FABRIC TO CORE
  localparam int START_SLICE_SHIFT = 13;
  localparam int START_WIDTH       = 18;

endpackage
