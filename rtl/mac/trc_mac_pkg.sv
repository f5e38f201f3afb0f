// ============================================================================
// trc_mac_pkg.sv
// Ethernet constants and CRC-32 byte step
// ============================================================================

package trc_mac_pkg;

    localparam logic [15:0] REGISTER_PORT  = 16'd21076;
    localparam logic [15:0] LOG_PORT       = 16'd21077;
    localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
    localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;

    // Card address after reset
    localparam logic [31:0] CARD_IP_RESET  = 32'hC0A8_0132;
    localparam logic [47:0] CARD_MAC_RESET = 48'h020A_5452_4300;

    // Datagram types
    localparam logic [7:0] TYPE_SLOT         = 8'h01;
    localparam logic [7:0] TYPE_STATUS       = 8'h02;
    localparam logic [7:0] TYPE_CREDIT       = 8'h11;
    localparam logic [7:0] TYPE_SESSION_OPEN = 8'h12;
    localparam logic [7:0] TYPE_REQUEST      = 8'h13;
    localparam logic [7:0] PROTOCOL_VERSION  = 8'h01;

    // Reflected CRC-32 register after a good frame and its FCS
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int bit_index = 0; bit_index < 8; bit_index++)
            next = (next[0] ^ data[bit_index]) ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
        return next;
    endfunction

endpackage
