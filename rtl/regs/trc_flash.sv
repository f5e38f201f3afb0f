// ============================================================================
// trc_flash.sv
// SPI flash controller behind USRMCLK
// ============================================================================

module trc_flash (
    input  logic        core_clk,
    input  logic        core_clr_n,
    input  logic        core_rst_n,

    // Register access, 0x0800 to 0x09FF, already decoded by the bus. A page
    // read returns the word that read_word named in the cycle of read_ahead,
    // from the next cycle on.
    input  logic        write,
    input  logic        read_ahead,
    input  logic [5:0]  read_word,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] address,
    /* verilator lint_on UNUSEDSIGNAL */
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

    localparam logic [1:0] OPERATION_READ  = 2'd1;
    localparam logic [1:0] OPERATION_ERASE = 2'd2;

    // ========================================================================
    // Registers
    // ========================================================================

    logic [1:0]  operation;
    logic [23:0] flash_address;
    logic        busy, error, region_fault;
    logic        page_access, address_access, start;
    logic [31:0] page_word, page_read;
    logic        bus_read_last;

    assign page_access    = address[8];
    assign address_access = !address[8] && address[2];
    assign start          = write && !page_access && !address[2] && !busy && write_data[1:0] != 2'd0;

    always_comb begin
        case (address[3:2])
            2'd0:    read_data = {30'h0, operation};
            2'd1:    read_data = {8'h00, flash_address};
            default: read_data = {29'h0, region_fault, error, busy};
        endcase
        if (page_access) read_data = bus_read_last ? page_word : page_read;
    end

    // ========================================================================
    // Page buffer
    // ========================================================================
    // The bus and the transfer engine share one read port. A bus read takes
    // it for one cycle, and the engine reloads its next byte afterwards,
    // long before the byte is due. The bus word is registered once more,
    // because the block RAM output arrives late in the cycle.

    (* no_rw_check *) logic [31:0] page_buffer [64];

    logic        engine_write;
    logic [7:0]  data_index;
    logic [23:0] word_in;
    logic [7:0]  shift_in;
    logic        page_write;
    logic [5:0]  page_write_word;
    logic [31:0] page_write_data;

    assign page_write      = busy ? engine_write : write && page_access;
    assign page_write_word = busy ? data_index[7:2] : address[7:2];
    assign page_write_data = busy ? {word_in, shift_in} : write_data;

    always_ff @(posedge core_clk) begin
        if (page_write) page_buffer[page_write_word] <= page_write_data;
        page_word <= page_buffer[read_ahead ? read_word : data_index[7:2]];
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    typedef enum logic [2:0] {
        IDLE, ENABLE, COMMAND, POLL, FINISH
    } flash_state_t;

    flash_state_t state;

    // Transfer engine: one chip select cycle of command, address and data
    logic       transfer_start, transfer_done;
    logic [7:0] transfer_command;
    logic       transfer_address;
    logic       transfer_data, transfer_page;  // data bytes follow, 256 of them
    logic       transfer_read;
    logic       write_in_progress;

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            state            <= IDLE;
            operation        <= '0;
            flash_address    <= '0;
            busy             <= 1'b0;
            error            <= 1'b0;
            region_fault     <= 1'b0;
            transfer_start   <= 1'b0;
            transfer_command <= '0;
            transfer_address <= 1'b0;
            transfer_data    <= 1'b0;
            transfer_page    <= 1'b0;
            transfer_read    <= 1'b0;
        end else if (core_rst_n) begin
            transfer_start <= 1'b0;

            if (write && busy)                                   error         <= 1'b1;
            if (write && address_access && !busy)                flash_address <= write_data[23:0];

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
                            transfer_data    <= 1'b1;
                            transfer_page    <= 1'b1;
                            transfer_read    <= 1'b1;
                            state            <= FINISH;
                        end else begin
                            busy             <= 1'b1;
                            transfer_start   <= 1'b1;
                            transfer_command <= COMMAND_WRITE_ENABLE;
                            transfer_address <= 1'b0;
                            transfer_data    <= 1'b0;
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
                        transfer_data    <= operation != OPERATION_ERASE;
                        transfer_page    <= 1'b1;
                        transfer_read    <= 1'b0;
                        state            <= COMMAND;
                    end
                end

                COMMAND, POLL: begin
                    if (transfer_done) begin
                        if (state == POLL && !write_in_progress) begin
                            busy  <= 1'b0;
                            state <= IDLE;
                        end else begin
                            transfer_start   <= 1'b1;
                            transfer_command <= COMMAND_READ_STATUS;
                            transfer_address <= 1'b0;
                            transfer_data    <= 1'b1;
                            transfer_page    <= 1'b0;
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
    logic       active, sck;
    logic [1:0] phase;
    logic [2:0] bit_count;
    logic [1:0] header_left;  // address bytes after the current one
    logic       in_data;      // the current byte is a data byte
    logic [6:0] shift_out;  // bit 7 leaves through flash_mosi at once
    logic [7:0] next_byte;
    logic [3:0] deselect_count;
    logic       byte_end, next_data;
    logic [7:0] following;

    assign byte_end     = active && phase == 2'd3 && bit_count == 3'd7;
    assign engine_write = byte_end && in_data && transfer_read && transfer_page && data_index[1:0] == 2'd3;

    // Programs count data_index as bytes started and reads as bytes done
    always_comb begin
        if (header_left != 2'd0) next_data = 1'b0;
        else if (!in_data)       next_data = transfer_data;
        else if (transfer_read)  next_data = transfer_page && data_index != 8'd255;
        else                     next_data = data_index != 8'd0;
    end

    always_comb begin
        case (header_left)
            2'd3:    following = flash_address[23:16];
            2'd2:    following = flash_address[15:8];
            2'd1:    following = flash_address[7:0];
            default: following = transfer_read ? 8'h00 : next_byte;
        endcase
    end

    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            active            <= 1'b0;
            sck               <= 1'b0;
            phase             <= '0;
            bit_count         <= '0;
            header_left       <= '0;
            in_data           <= 1'b0;
            data_index        <= '0;
            shift_out         <= '0;
            shift_in          <= '0;
            word_in           <= '0;
            deselect_count    <= '0;
            flash_cs_n        <= 1'b1;
            flash_mosi        <= 1'b0;
            transfer_done     <= 1'b0;
            write_in_progress <= 1'b0;
        end else if (core_rst_n) begin
            transfer_done <= 1'b0;

            if (deselect_count != '0) begin
                deselect_count <= deselect_count - 1'b1;
                if (deselect_count == 4'd1) transfer_done <= 1'b1;
            end

            if (transfer_start) begin
                active      <= 1'b1;
                flash_cs_n  <= 1'b0;
                phase       <= '0;
                bit_count   <= '0;
                header_left <= transfer_address ? 2'd3 : 2'd0;
                in_data     <= 1'b0;
                data_index  <= '0;
                shift_out   <= transfer_command[6:0];
                flash_mosi  <= transfer_command[7];
            end else if (active) begin
                phase <= phase + 1'b1;
                if (phase == 2'd1) begin
                    sck      <= 1'b1;
                    shift_in <= {shift_in[6:0], flash_miso};
                end
                if (phase == 2'd3) begin
                    sck       <= 1'b0;
                    bit_count <= bit_count + 1'b1;
                    shift_out <= {shift_out[5:0], 1'b0};
                    flash_mosi <= shift_out[6];
                end

                if (byte_end) begin
                    if (in_data && transfer_read) begin
                        write_in_progress <= shift_in[0];
                        word_in           <= {word_in[15:0], shift_in};
                        data_index        <= data_index + 1'b1;
                    end
                    if (header_left != 2'd0) header_left <= header_left - 1'b1;
                    in_data <= next_data;
                    if (next_data && !transfer_read) data_index <= data_index + 1'b1;

                    shift_out  <= following[6:0];
                    flash_mosi <= following[7];

                    if (header_left == 2'd0 && !next_data) begin
                        active         <= 1'b0;
                        flash_cs_n     <= 1'b1;
                        deselect_count <= 4'd8;
                    end
                end
            end
        end
    end

    // Next page byte, MSB of the word first
    always_ff @(posedge core_clk or negedge core_clr_n) begin
        if (!core_clr_n) begin
            bus_read_last <= 1'b0;
            page_read     <= '0;
            next_byte     <= '0;
        end else if (core_rst_n) begin
            bus_read_last <= read_ahead;
            if (bus_read_last) page_read <= page_word;
            else               next_byte <= page_word[8*(3 - 32'(data_index[1:0])) +: 8];
        end
    end

    // The flash clock pin is reached only through USRMCLK
    USRMCLK flash_clock (
        .USRMCLKI  (sck),
        .USRMCLKTS (1'b0)
    );

endmodule
