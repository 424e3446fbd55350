module t;
INVx1_ASAP7_75t_SL u1 (.A(a), .Y(b));
INVx1_ASAP7_75t_L u2 (.A(a), .Y(c));
endmodule
