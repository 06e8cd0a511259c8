module top (input a, output y);
  wire [1:0] flags;
  part u_part (.a(a), .flags({flags[1], flags[0]}));
  BUFx2_ASAP7_75t_R u_buffer (.A(flags[1]), .Y(y));
endmodule
