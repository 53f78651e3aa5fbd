// Bond pad: a metal plate on its I/O cell's pad pin, which the LEF gives
// no direction and so reads as an input
module bondpad_70x70 (
    input wire pad
);
endmodule
