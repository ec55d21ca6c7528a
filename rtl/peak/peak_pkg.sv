// Peak unit record formats

package peak_pkg;

  // One detection, in the bit order of a detections.hex line
  typedef struct packed {
    logic [1:0]  basis;
    logic [1:0]  partner;
    logic [2:0]  shift;
    logic [2:0]  partner_shift;
    logic [7:0]  map;
    logic [3:0]  rank;
    logic [23:0] delay;
    logic [31:0] distance;
    logic [39:0] peak_power;
    logic [35:0] noise_power;
    logic [17:0] peak_i;
    logic [17:0] peak_q;
  } detection_t;

  localparam int DETECTION_W = $bits(detection_t);

  // Word of the report stream in clk_host
  typedef struct packed {
    logic        pulse_mark;
    logic [15:0] pulse_offset;
    logic        incomplete;
    logic        empty;
    logic [7:0]  generation;
    logic [15:0] seq;
    detection_t  detection;
  } report_t;

  localparam int REPORT_W = $bits(report_t);

endpackage
