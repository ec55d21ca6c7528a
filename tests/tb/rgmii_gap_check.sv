// Interframe gap on the card's RGMII transmit pins

module rgmii_gap_check #(
  parameter int MINIMUM_BYTES = 12
) (
  input logic txc,
  input logic tx_ctl
);
  timeunit 1ns;
  timeprecision 1ps;
  import tb_pkg::*;

  int  frames    = 0;
  int  gap       = 0;
  int  shortest  = -1;
  int  short_gaps = 0;
  bit  in_frame  = 0;

  // Count idle TXC cycles between the end of one frame and the start of the next. One cycle carries one byte at
  // 1 Gb/s, and IEEE Std 802.3, clause 4.4.2, sets the interpacket gap at 96 bit times, 12 bytes.
  always @(posedge txc) begin
    if (tx_ctl === 1'b1) begin
      if (!in_frame) begin
        if (frames > 0) begin
          if (shortest < 0 || gap < shortest) shortest = gap;
          if (gap < MINIMUM_BYTES) begin
            short_gaps++;
            if (short_gaps <= 5)
              fail($sformatf("RGMII transmit: %0d idle bytes before frame %0d, at least %0d needed", gap,
                             frames + 1, MINIMUM_BYTES));
          end
        end
        frames++;
        in_frame = 1;
      end
    end else begin
      if (in_frame) gap = 0;
      in_frame = 0;
      if (gap < 1_000_000) gap++;
    end
  end

  function automatic void summary();
    if (shortest >= 0)
      $display("[%t] RGMII transmit: %0d frames, shortest interframe gap %0d bytes, %0d below %0d", $realtime, frames,
               shortest, short_gaps, MINIMUM_BYTES);
  endfunction

endmodule
