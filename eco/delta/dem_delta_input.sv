// one kit buffer a bit, kept by synthesis
module dem_delta_input #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] buffered
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    BUFx2_ASAP7_75t_L u_buffer (
      .A(value[b]),
      .Y(buffered[b])
    );
  end

endmodule
