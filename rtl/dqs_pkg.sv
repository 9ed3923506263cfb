// Shared sizes, node layouts and partition register offsets of the dequeue scheduler.
package dqs_pkg;

  // TREE SIZES
  localparam int PARTITIONS = 4;
  localparam int PORTS = 4;                      // ports per partition
  localparam int CLASSES = 8;
  localparam int GROUPS = 4;                     // groups per class
  localparam int QUEUES = 8;                     // queues per group
  localparam int LANES = 8;                      // status and command lanes of the top

  // FIELD WIDTHS
  localparam int QID_WIDTH = 12;
  localparam int FIELD_WIDTH = 8;
  localparam int DEFICIT_WIDTH = 18;
  localparam int QUANTUM_WIDTH = 8;
  localparam int QUANTUM_MIN = 16;               // 64-byte units
  localparam int EVENT_DEPTH = 16;               // event buffer entries per port

  // QUEUE NODE (one half of a queue macro word)
  typedef struct packed {
    logic                     head_eop;
    logic [FIELD_WIDTH-1:0]   head_field;
    logic [3:0]               profile;
    logic                     owed;
    logic [DEFICIT_WIDTH-1:0] deficit;
  } queue_node_t;

  // GROUP NODE (bits 45:38 of the macro word are zero)
  typedef struct packed {
    logic                     owed;
    logic [DEFICIT_WIDTH-1:0] deficit;
    logic [2:0]               pointer;
    logic [QUEUES-1:0]        spent;
    logic [QUEUES-1:0]        active;
  } group_node_t;

  // PARTITION REGISTER OFFSETS
  localparam logic [8:0] QTABLE_OFFSET = 9'h000;
  localparam logic [8:0] CLASS_Q_OFFSET = 9'h040;
  localparam logic [8:0] GROUP_Q_OFFSET = 9'h0C0;
  localparam logic [8:0] PORT_MODE_OFFSET = 9'h140;
  localparam logic [8:0] NODE_READ_OFFSET = 9'h150;
  localparam logic [8:0] NODE_DATA_LO_OFFSET = 9'h154;
  localparam logic [8:0] NODE_DATA_HI_OFFSET = 9'h158;
  localparam logic [8:0] NODE_STATUS_OFFSET = 9'h15C;
  localparam logic [8:0] PROFILE_SET_OFFSET = 9'h160;

endpackage
