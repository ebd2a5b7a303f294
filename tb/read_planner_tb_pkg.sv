// Read planner testbench fields

package read_planner_tb_pkg;

  // Packet kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_LAYOUT = 2'd1;
  localparam logic [1:0] KIND_WEIGHT = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Status, in rising order of severity
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MEDIA = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  localparam int STREAMS = 32;
  localparam int SLOTS = 64;
  localparam int DIES = 64;
  localparam int CHANNELS = 8;
  localparam int TAGS = 512;
  localparam int RING = 16;

  // Build a read command
  function automatic logic [127:0] read_command(input int stream, input int cid, input int page, input int first,
                                                input int count, input bit critical);
    logic [127:0] word;
    word = '0;
    word[1:0] = KIND_READ;
    word[12:8] = stream[4:0];
    word[31:16] = cid[15:0];
    word[47:32] = page[15:0];
    word[53:48] = first[5:0];
    word[62:56] = count[6:0];
    word[63] = critical;
    return word;
  endfunction

  // Build a layout write
  function automatic logic [127:0] layout_command(input int stream, input int slot, input logic [31:0] entry);
    logic [127:0] word;
    word = '0;
    word[1:0] = KIND_LAYOUT;
    word[12:8] = stream[4:0];
    word[53:48] = slot[5:0];
    word[95:64] = entry;
    return word;
  endfunction

  // Build a weight write
  function automatic logic [127:0] weight_command(input int stream, input int weight, input bit critical);
    logic [127:0] word;
    word = '0;
    word[1:0] = KIND_WEIGHT;
    word[12:8] = stream[4:0];
    word[63] = critical;
    word[71:64] = weight[7:0];
    return word;
  endfunction

  // Build a packet of the reserved kind
  function automatic logic [127:0] reserved_command(input int stream);
    logic [127:0] word;
    word = '0;
    word[1:0] = KIND_RESERVED;
    word[12:8] = stream[4:0];
    return word;
  endfunction

  // Build a layout entry
  function automatic logic [31:0] layout_entry(input bit valid, input int die, input int plane, input int block);
    logic [31:0] entry;
    entry = '0;
    entry[0] = valid;
    entry[6:1] = die[5:0];
    entry[8:7] = plane[1:0];
    entry[20:9] = block[11:0];
    return entry;
  endfunction

  // Count the planes of a mask
  function automatic int plane_count(input logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

endpackage
