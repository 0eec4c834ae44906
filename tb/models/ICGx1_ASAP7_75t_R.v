// Simulation model of ICGx1_ASAP7_75t_R
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
   output GCLK;
   input  ENA;
   input  SE;
   input  CLK;

   reg latched_enable;

   // Hold the enable while the clock is high
   always @(CLK or ENA or SE)
      if (!CLK)
         latched_enable <= ENA | SE;

   assign GCLK = CLK & latched_enable;
endmodule
