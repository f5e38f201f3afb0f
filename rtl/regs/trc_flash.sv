// ============================================================================
// trc_flash.sv
// SPI flash controller behind USRMCLK
// ============================================================================

module trc_flash (
    input  logic        core_clk,
    input  logic        core_rst_n,

    // Register access, 0x0800 to 0x09FF
    input  logic        write,
    input  logic [15:0] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,

    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso
);

    localparam logic [23:0] UPDATE_REGION_END = 24'h700000;

    localparam logic [7:0] COMMAND_READ         = 8'h03;
    localparam logic [7:0] COMMAND_WRITE_ENABLE = 8'h06;
    localparam logic [7:0] COMMAND_READ_STATUS  = 8'h05;
    localparam logic [7:0] COMMAND_SECTOR_ERASE = 8'hD8;
    localparam logic [7:0] COMMAND_PAGE_PROGRAM = 8'h02;

    localparam logic [1:0] OPERATION_READ    = 2'd1;
    localparam logic [1:0] OPERATION_ERASE   = 2'd2;

    // ========================================================================
    // Registers and page buffer
    // ========================================================================

    logic [1:0]  operation;
    logic [23:0] flash_address;
    logic        busy, error, region_fault;
    logic [31:0] page_buffer [64];

    logic        page_write_engine;
    logic [5:0]  page_word_engine;
    logic [31:0] page_data_engine;
    logic        start;

    logic control_access, address_access, page_access;
    assign control_access = address == 16'h0800;
    assign address_access = address == 16'h0804;
    assign page_access    = address[15:8] == 8'h09;

    assign start = write && control_access && !busy && write_data[1:0] != 2'd0;

    always_comb begin
        read_data = '0;
        if (control_access)            read_data = {30'h0, operation};
        else if (address_access)       read_data = {8'h00, flash_address};
        else if (address == 16'h0808)  read_data = {29'h0, region_fault, error, busy};
        else if (page_access)          read_data = page_buffer[address[7:2]];
    end

    always_ff @(posedge core_clk) begin
        if (page_write_engine)                    page_buffer[page_word_engine] <= page_data_engine;
        else if (write && page_access && !busy)  page_buffer[address[7:2]]     <= write_data;
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    typedef enum logic [2:0] {
        IDLE, ENABLE, COMMAND, POLL, FINISH
    } flash_state_t;

    flash_state_t state;

    // Transfer engine: one chip select cycle of command, address and data
    logic        transfer_start, transfer_done;
    logic [7:0]  transfer_command;
    logic        transfer_address;
    logic [8:0]  transfer_count;
    logic        transfer_read;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  status_byte;  // only the write-in-progress bit is polled
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state            <= IDLE;
            operation        <= '0;
            flash_address    <= '0;
            busy             <= 1'b0;
            error            <= 1'b0;
            region_fault     <= 1'b0;
            transfer_start   <= 1'b0;
            transfer_command <= '0;
            transfer_address <= 1'b0;
            transfer_count   <= '0;
            transfer_read    <= 1'b0;
        end else begin
            transfer_start <= 1'b0;

            if (write && (control_access || address_access || page_access) && busy)
                error <= 1'b1;
            if (write && address_access && !busy)
                flash_address <= write_data[23:0];

            case (state)
                IDLE: begin
                    if (start) begin
                        operation    <= write_data[1:0];
                        error        <= 1'b0;
                        region_fault <= 1'b0;
                        if (write_data[1:0] != OPERATION_READ && flash_address >= UPDATE_REGION_END) begin
                            region_fault <= 1'b1;
                        end else if (write_data[1:0] == OPERATION_READ) begin
                            busy             <= 1'b1;
                            transfer_start   <= 1'b1;
                            transfer_command <= COMMAND_READ;
                            transfer_address <= 1'b1;
                            transfer_count   <= 9'd256;
                            transfer_read    <= 1'b1;
                            state            <= FINISH;
                        end else begin
                            busy             <= 1'b1;
                            transfer_start   <= 1'b1;
                            transfer_command <= COMMAND_WRITE_ENABLE;
                            transfer_address <= 1'b0;
                            transfer_count   <= 9'd0;
                            transfer_read    <= 1'b0;
                            state            <= ENABLE;
                        end
                    end
                end

                ENABLE: begin
                    if (transfer_done) begin
                        transfer_start   <= 1'b1;
                        transfer_command <= (operation == OPERATION_ERASE) ? COMMAND_SECTOR_ERASE : COMMAND_PAGE_PROGRAM;
                        transfer_address <= 1'b1;
                        transfer_count   <= (operation == OPERATION_ERASE) ? 9'd0 : 9'd256;
                        transfer_read    <= 1'b0;
                        state            <= COMMAND;
                    end
                end

                COMMAND, POLL: begin
                    if (transfer_done) begin
                        if (state == POLL && !status_byte[0]) begin
                            busy  <= 1'b0;
                            state <= IDLE;
                        end else begin
                            transfer_start   <= 1'b1;
                            transfer_command <= COMMAND_READ_STATUS;
                            transfer_address <= 1'b0;
                            transfer_count   <= 9'd1;
                            transfer_read    <= 1'b1;
                            state            <= POLL;
                        end
                    end
                end

                FINISH: begin
                    if (transfer_done) begin
                        busy  <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // ========================================================================
    // Transfer engine
    // ========================================================================

    // SCK is a quarter of core_clk (18.75 MHz), mode 0. MOSI changes while
    // SCK is low and MISO is sampled on the rising edge.
    logic        active, sck;
    logic [1:0]  phase;
    logic [2:0]  bit_count;
    logic [9:0]  byte_count;
    logic [9:0]  last_byte;
    logic [7:0]  shift_in;
    logic [9:0]  following_count_q;
    logic [7:0]  following_index_q;
    logic [7:0]  next_byte_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  shift_out;  // bit 7 leaves through flash_mosi a cycle early
    logic [3:0]  deselect_count;
    logic [9:0]  data_index;  // page bytes use bits 7:0
    logic [9:0]  following_count;
    logic [7:0]  next_byte_after;
    logic [9:0]  following_index;
    logic [31:0] following_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign data_index = byte_count - (transfer_address ? 10'd4 : 10'd1);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active            <= 1'b0;
            sck               <= 1'b0;
            phase             <= '0;
            bit_count         <= '0;
            byte_count        <= '0;
            last_byte         <= '0;
            shift_out         <= '0;
            shift_in          <= '0;
            deselect_count    <= '0;
            flash_cs_n        <= 1'b1;
            flash_mosi        <= 1'b0;
            transfer_done     <= 1'b0;
            status_byte       <= '0;
            page_write_engine <= 1'b0;
            page_word_engine  <= '0;
            page_data_engine  <= '0;
        end else begin
            transfer_done     <= 1'b0;
            page_write_engine <= 1'b0;

            if (deselect_count != '0) begin
                deselect_count <= deselect_count - 1'b1;
                if (deselect_count == 4'd1) transfer_done <= 1'b1;
            end

            if (transfer_start) begin
                active     <= 1'b1;
                flash_cs_n <= 1'b0;
                phase      <= '0;
                bit_count  <= '0;
                byte_count <= '0;
                last_byte  <= (transfer_address ? 10'd3 : 10'd0) + 10'(transfer_count);
                shift_out  <= transfer_command;
                flash_mosi <= transfer_command[7];
            end else if (active) begin
                phase <= phase + 1'b1;
                case (phase)
                    2'd1: begin
                        sck      <= 1'b1;
                        shift_in <= {shift_in[6:0], flash_miso};
                    end
                    2'd3: begin
                        sck       <= 1'b0;
                        bit_count <= bit_count + 1'b1;
                        if (bit_count == 3'd7) begin
                            if (transfer_read && byte_count > (transfer_address ? 10'd3 : 10'd0)) begin
                                status_byte <= shift_in;
                                page_data_engine <= {page_data_engine[23:0], shift_in};
                                if (data_index[1:0] == 2'd3) begin
                                    page_write_engine <= 1'b1;
                                    page_word_engine  <= data_index[7:2];
                                end
                            end
                            if (byte_count == last_byte) begin
                                active         <= 1'b0;
                                flash_cs_n     <= 1'b1;
                                deselect_count <= 4'd8;
                            end else begin
                                byte_count <= byte_count + 1'b1;
                            end
                        end
                        if (bit_count == 3'd7) begin
                            shift_out  <= next_byte_q;
                            flash_mosi <= next_byte_q[7];
                        end else begin
                            shift_out  <= {shift_out[6:0], 1'b0};
                            flash_mosi <= shift_out[6];
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    // Byte that follows the current one
    // Worked out over two registered steps. The byte count, the address and
    // the page buffer hold still for the 32 cycles of a byte, and the result
    // is needed only at its end.
    assign following_count = byte_count + 1'b1;
    assign following_index = following_count - (transfer_address ? 10'd4 : 10'd1);
    assign following_word  = page_buffer[following_index_q[7:2]];

    always_comb begin
        if (transfer_address && following_count_q == 1)      next_byte_after = flash_address[23:16];
        else if (transfer_address && following_count_q == 2) next_byte_after = flash_address[15:8];
        else if (transfer_address && following_count_q == 3) next_byte_after = flash_address[7:0];
        else if (transfer_read)                              next_byte_after = 8'h00;
        else                                                 next_byte_after = following_word[8*(3 - 32'(following_index_q[1:0])) +: 8];
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            following_count_q <= '0;
            following_index_q <= '0;
            next_byte_q       <= '0;
        end else begin
            following_count_q <= following_count;
            following_index_q <= following_index[7:0];
            next_byte_q       <= next_byte_after;
        end
    end

    // The flash clock pin is reached only through USRMCLK
    USRMCLK flash_clock (
        .USRMCLKI  (sck),
        .USRMCLKTS (1'b0)
    );

endmodule
