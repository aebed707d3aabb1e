// Simulation model of the two-clock 128x64 register file with a bit write mask.
module fakeregfile_128x64 #(
  // A read and a write of one word whose clock edges fall less than this
  // apart, in either order, return X as read data. The stored word keeps
  // the write. The value is in ns, the benches' time unit, because some
  // Verilog readers take no time literal here.
  parameter realtime COLLISION_WINDOW = 0.25
) (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        rclk_last;
  logic        wclk_last;
  logic        write_seen;
  logic        read_seen;
  logic [6:0]  write_address_last;
  logic [6:0]  read_address_last;
  realtime     write_time_last;
  realtime     read_time_last;

  initial begin
    write_seen = 1'b0;
    read_seen  = 1'b0;
  end

  // Both clocks are handled in one process, so that a write can spoil the read
  // data of an earlier read edge of the same word within the window.
  always @(rclk or wclk) begin
    if (wclk === 1'b1 && wclk_last !== 1'b1) begin
      write_edge();
    end
    if (rclk === 1'b1 && rclk_last !== 1'b1) begin
      read_edge();
    end
    rclk_last = rclk;
    wclk_last = wclk;
  end

  // WRITE
  // Bits whose mask bit is 1 are replaced, the others keep their value.
  task automatic write_edge();
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || $isunknown(waddr_in)) begin
        for (int word = 0; word < 128; word++) begin
          if (!$isunknown(waddr_in) && 7'(word) != waddr_in) begin
            continue;
          end
          memory[word] <= (memory[word] & ~wmask_in) | ({64{1'bx}} & wmask_in);
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
      if (read_seen && ($realtime - read_time_last) < COLLISION_WINDOW
          && (read_address_last == waddr_in || $isunknown(waddr_in))) begin
        rdata_out <= 'x;
      end
      write_seen         = 1'b1;
      write_time_last    = $realtime;
      write_address_last = waddr_in;
    end
  endtask

  // READ
  // Data is registered on rclk and held while ren_in is low.
  task automatic read_edge();
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if (write_seen && ($realtime - write_time_last) < COLLISION_WINDOW
                   && (write_address_last == raddr_in || $isunknown(write_address_last))) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
      read_seen         = 1'b1;
      read_time_last    = $realtime;
      read_address_last = raddr_in;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  endtask

endmodule
