// Shared sizes, node layouts and partition register offsets of the dequeue scheduler.
package dqs_pkg;

  // TREE SIZES
  localparam int PORTS = 4;                      // ports per partition
  localparam int CLASSES = 8;
  localparam int GROUPS = 4;                     // groups per class
  localparam int QUEUES = 8;                     // queues per group
  localparam int LANES = 8;                      // status and command lanes of the top

  // FIELD WIDTHS
  localparam int FIELD_WIDTH = 8;
  localparam int DEFICIT_WIDTH = 18;
  localparam int QUANTUM_WIDTH = 8;
  localparam int QUANTUM_MIN = 16;               // 64-byte units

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

  // WRITE-BACK ENTRY
  typedef struct packed {
    logic [6:0]               address;           // queue word; the group word is bits 6:2
    logic                     queue_valid;
    logic [1:0]               queue_halves;      // half 1 holds the odd queue
    logic [2:0]               queue_fields;      // head, profile, deficit and owed
    queue_node_t              queue_data;
    logic                     group_valid;
    logic                     group_whole;       // else one active bit to set
    group_node_t              group_data;
  } entry_t;

  // PARTITION REGISTER OFFSETS (the quantum table starts at 0)
  localparam logic [8:0] CLASS_Q_OFFSET = 9'h040;
  localparam logic [8:0] GROUP_Q_OFFSET = 9'h0C0;
  localparam logic [8:0] PORT_MODE_OFFSET = 9'h140;
  localparam logic [8:0] NODE_READ_OFFSET = 9'h150;
  localparam logic [8:0] NODE_DATA_LO_OFFSET = 9'h154;
  localparam logic [8:0] NODE_DATA_HI_OFFSET = 9'h158;
  localparam logic [8:0] NODE_STATUS_OFFSET = 9'h15C;
  localparam logic [8:0] PROFILE_SET_OFFSET = 9'h160;

  // ROUND ROBIN
  // The first request at or after start, else the lowest request. Narrower requests leave the upper bits zero.
  function automatic logic [2:0] round_robin(input logic [7:0] request, input logic [2:0] start);
    logic [7:0] upper;
    upper = request & (8'hFF << start);
    round_robin = 3'd0;
    for (int index = 7; index >= 0; index--)
      if (request[index])
        round_robin = 3'(index);
    for (int index = 7; index >= 0; index--)
      if (upper[index])
        round_robin = 3'(index);
  endfunction

endpackage
