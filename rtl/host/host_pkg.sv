// Host port types and constants

package host_pkg;

  // Settings driven from the host registers, clk_host
  typedef struct packed {
    logic            run;
    logic            map_hold;
    logic            corr_soft_reset;
    logic            tx_soft_reset;
    logic            rx_soft_reset;
    logic [31:0]     nco_increment;
    logic [3:0][2:0] norm_shift;
    logic [7:0]      basis_select;
    logic [7:0]      tx_generation;
    logic [11:0]     start_offset;
    logic [11:0]     lag_offset;
    logic [4:0]      map_shift;
    logic [23:0]     internal_delay;
    logic [31:0]     peak_threshold;
    logic [31:0]     report_ip;
    logic [15:0]     report_port;
    logic            pulse_enable;
    logic [15:0]     pulse_reference;
    logic [15:0]     pulse_tolerance;
  } host_settings_t;

  // Status already synchronized into clk_host
  typedef struct packed {
    logic        tx_clock_present;
    logic        tx_aligned;
    logic        tx_slot_lock;
    logic        rx_clock_present;
    logic        rx_aligned;
    logic        rx_slot_lock;
    logic        corr_in_reset;
    logic [31:0] tx_word_errors;
    logic [31:0] rx_word_errors;
    logic [15:0] tx_clock_losses;
    logic [15:0] rx_clock_losses;
    logic        pulse_valid;
    logic [15:0] pulse_offset;
    logic        pulse_excursion;
    logic [31:0] pulse_excursions;
    logic        resume_refused;
  } host_status_t;

  localparam logic [15:0] REGISTER_PORT = 16'd19792;

  localparam logic [31:0] CARD_ID      = 32'h5049_4D43;
  localparam logic [31:0] MAP_VERSION  = 32'h0001_0002;
  localparam logic [47:0] DEFAULT_MAC  = 48'h0200_5049_4D01;
  localparam logic [31:0] DEFAULT_IP   = 32'hC0A8_3202;

  // Response status codes
  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_MALFORMED   = 8'd1;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd2;
  localparam logic [7:0] STATUS_CORR_RESET  = 8'd3;
  localparam logic [7:0] STATUS_REFUSED     = 8'd4;

  // Largest START_OFFSET + LAG_OFFSET that the register file accepts: the
  // resume limit of 5,621 less the RX capture engine's allowance excess, so
  // that no accepted sum is refused with the RX pulse at or ahead of the TX
  // pulse (Card Specification, section Resume after a link clock returns)
  localparam int OFFSET_SUM_LIMIT = 5618;

  // Corr bus addresses of the map words
  localparam logic [31:0] MAP_BASE  = 32'h0001_0000;
  localparam int          MAP_WORDS = 16384;
  localparam int          MAX_COUNT = 128;

  // Frame kinds held in a receive descriptor
  typedef enum logic [1:0] {
    FRAME_ARP  = 2'd0,
    FRAME_ICMP = 2'd1,
    FRAME_UDP    = 2'd2,
    FRAME_REPORT = 2'd3
  } frame_kind_t;

  // Receive descriptor of one accepted frame
  typedef struct packed {
    frame_kind_t kind;
    logic [47:0] peer_mac;
    logic [31:0] peer_ip;
    logic [15:0] peer_port;
    logic [15:0] sequence_number;
    logic [7:0]  opcode;
    logic [7:0]  count;
    logic [31:0] address;
    logic [10:0] data_length;
    logic [15:0] icmp_checksum;
  } rx_descriptor_t;

  // Ethernet CRC-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int b = 0; b < 8; b++) begin
      if (c[0] ^ data[b]) c = (c >> 1) ^ 32'hEDB8_8320;
      else                c = c >> 1;
    end
    return c;
  endfunction

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

endpackage
