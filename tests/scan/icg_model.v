// Clock gate cell for the shift simulation, since read_liberty skips the kit's ICG.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

// The clock tree stage resizes the regional gates to the SLVT ICGx3, with the same
// function and pins.
module ICGx3_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    ICGx1_ASAP7_75t_R u_same_function (
        .GCLK(GCLK),
        .ENA(ENA),
        .SE(SE),
        .CLK(CLK)
    );

endmodule
