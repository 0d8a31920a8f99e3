module fft_reduce #(
  parameter WIDTH = 36,
  parameter ROWS = 49,
  parameter LEVELS = 6,
  parameter OUTPUTS = 5
) (
  input  [ROWS*WIDTH-1:0]    rows,
  output [OUTPUTS*WIDTH-1:0] result
);

  localparam GROUPS = ROWS / 3;
  localparam NEXT = 2 * GROUPS + ROWS % 3;

  genvar g;
  generate
    if (LEVELS == 0) begin : done
      assign result = rows[OUTPUTS*WIDTH-1:0];
    end else begin : level
      wire [NEXT*WIDTH-1:0] reduced;

      // three rows into two, the remainder passes down
      for (g = 0; g < GROUPS; g = g + 1) begin : adders
        fft_csa #(
          .WIDTH (WIDTH)
        ) u_csa (
          .a     (rows[(3*g)*WIDTH +: WIDTH]),
          .b     (rows[(3*g+1)*WIDTH +: WIDTH]),
          .c     (rows[(3*g+2)*WIDTH +: WIDTH]),
          .sum   (reduced[(2*g)*WIDTH +: WIDTH]),
          .carry (reduced[(2*g+1)*WIDTH +: WIDTH])
        );
      end

      if (ROWS % 3 != 0) begin : rest
        assign reduced[NEXT*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
      end

      fft_reduce #(
        .WIDTH   (WIDTH),
        .ROWS    (NEXT),
        .LEVELS  (LEVELS - 1),
        .OUTPUTS (OUTPUTS)
      ) u_next (
        .rows   (reduced),
        .result (result)
      );
    end
  endgenerate

endmodule
