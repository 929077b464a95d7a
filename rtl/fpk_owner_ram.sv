// One bank of owner words, with one write-mask group of 16 bits per pixel
module fpk_owner_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_pixels
);

  logic [63:0] write_mask;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++)
      write_mask[16*pixel +: 16] = {16{write_pixels[pixel]}};
  end

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
