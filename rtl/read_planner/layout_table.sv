// Layout table

module layout_table (
  input  logic             clk,
  input  logic             reset,

  // window reads from the walker
  input  logic             fetch_valid,
  input  logic [3:0][7:0]  fetch_address,
  output logic [3:0][63:0] fetch_data,
  output logic             fetch_allowed,

  // slot writes from intake
  input  logic             write_valid,
  input  logic [4:0]       write_stream,
  input  logic [5:0]       write_slot,
  input  logic [20:0]      write_entry,
  output logic             writer_idle,
  output logic             writer_idle_next,

  output logic             clear_done
);

  logic        clearing;
  logic [7:0]  clear_address;
  logic        writer_read;
  logic        writer_write;
  logic [4:0]  writer_stream;
  logic [5:0]  writer_slot;
  logic [20:0] writer_entry;
  logic [7:0]  writer_address;
  logic [1:0]  writer_macro;

  // Clear every entry after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Read the word, then write it back merged
  always_ff @(posedge clk) begin
    if (reset) begin
      writer_read <= 1'b0;
      writer_write <= 1'b0;
    end else begin
      writer_read <= write_valid;
      writer_write <= writer_read;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      writer_stream <= write_stream;
      writer_slot <= write_slot;
      writer_entry <= write_entry;
    end
  end

  assign writer_idle = !writer_read && !writer_write;
  assign writer_idle_next = !write_valid && !writer_read;
  assign writer_address = {writer_stream, writer_slot[5:3]};
  assign writer_macro = writer_slot[2:1];

  // The walker reads only while the macros are otherwise idle
  assign fetch_allowed = !clearing && writer_idle;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic        writer_here;

    assign writer_here = (writer_read || writer_write) && writer_macro == 2'(macro);
    assign enable = clearing || writer_here || fetch_valid;
    assign write = clearing || (writer_write && writer_here);

    always_comb begin
      if (clearing) begin
        address = clear_address;
      end else if (writer_here) begin
        address = writer_address;
      end else begin
        address = fetch_address[macro];
      end
    end

    // Merge the new entry into its half of the word read last cycle
    always_comb begin
      if (clearing) begin
        write_data = 64'd0;
      end else if (writer_slot[0]) begin
        write_data = {11'd0, writer_entry, fetch_data[macro][31:0]};
      end else begin
        write_data = {fetch_data[macro][63:32], 11'd0, writer_entry};
      end
    end

    sram_256x64 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (fetch_data[macro])
    );
  end

endmodule
