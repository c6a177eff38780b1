// Gray-pointer FIFO between two clocks, show-ahead read
//
// Each side is also cleared synchronously by the other side's reset flag. The
// flag comes through two stages and the pointers through three, so a pointer
// that jumps to zero in a reset never shows up ahead of the clear.
// SEEN adds write_seen, high when every written entry is visible to the reader.
// write_store writes the data into the free entry and write_en pushes it. A writer
// that decides late can store early and push in the same cycle; one that does not
// ties both to the same signal.
module acq_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter bit SEEN  = 1'b0
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_clear,
  input  logic                     write_en,
  input  logic                     write_store,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     write_full,
  output logic [$clog2(DEPTH):0]   write_count,
  output logic                     write_seen,
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_clear,
  input  logic                     read_en,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data
);

  localparam int INDEX = $clog2(DEPTH);

  function automatic logic [INDEX:0] to_gray(input logic [INDEX:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [INDEX:0] from_gray(input logic [INDEX:0] gray);
    logic [INDEX:0] binary;
    binary[INDEX] = gray[INDEX];
    for (int i = INDEX - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [INDEX:0]   write_pointer;
  logic [INDEX:0]   write_gray;
  logic [INDEX:0]   read_gray_synced;
  logic [INDEX:0]   fill;
  logic             write_accept;
  logic [INDEX:0]   read_pointer;
  logic [INDEX:0]   read_gray;
  logic [INDEX:0]   write_gray_synced;

  // write side
  assign fill = write_pointer - from_gray(read_gray_synced);
  assign write_full = !write_clear && fill == (INDEX + 1)'(DEPTH);
  assign write_count = write_clear ? '0 : fill;
  assign write_accept = write_en && !write_full && !write_clear;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_store && !write_full && !write_clear) begin
      storage[write_pointer[INDEX-1:0]] <= write_data;
    end
  end

  acq_sync #(
    .WIDTH  (INDEX + 1),
    .STAGES (3)
  ) read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // read side
  acq_sync #(
    .WIDTH  (INDEX + 1),
    .STAGES (3)
  ) write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_valid = !read_clear && read_gray != write_gray_synced;
  assign read_data = storage[read_pointer[INDEX-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_en && read_valid) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // write pointer as seen by the reader, returned to the writer
  if (SEEN) begin : seen
    logic [INDEX:0] seen_gray;
    logic [INDEX:0] seen_gray_synced;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        seen_gray <= '0;
      end else if (read_clear) begin
        seen_gray <= '0;
      end else begin
        seen_gray <= write_gray_synced;
      end
    end

    acq_sync #(
      .WIDTH  (INDEX + 1),
      .STAGES (3)
    ) seen_pointer_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (seen_gray),
      .data_out (seen_gray_synced)
    );

    assign write_seen = !write_clear && seen_gray_synced == write_gray;
  end else begin : no_seen
    assign write_seen = 1'b0;
  end

endmodule
