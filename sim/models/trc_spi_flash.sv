// ============================================================================
// trc_spi_flash.sv
// Small SPI NOR flash model for testbenches
// ============================================================================

module trc_spi_flash #(
    parameter time PROGRAM_TIME = 20us,
    parameter time ERASE_TIME   = 60us
) (
    input  logic sck,
    input  logic cs_n,
    input  logic mosi,
    output logic miso
);

    byte unsigned memory [int unsigned];

    int          programs   = 0;
    int          erases     = 0;
    int          violations = 0;
    bit          write_enabled = 1'b0;
    bit          in_progress   = 1'b0;

    logic [7:0]  shift_in, shift_out;
    int          bit_count, byte_count;
    logic [7:0]  command;
    logic [23:0] address;
    byte unsigned page_data [$];

    function automatic byte unsigned read_byte(int unsigned location);
        return memory.exists(location) ? memory[location] : 8'hFF;
    endfunction

    initial miso = 1'b0;

    always @(negedge cs_n) begin
        bit_count  = 0;
        byte_count = 0;
        shift_out  = 8'h00;
        page_data.delete();
    end

    always @(posedge sck) begin
        if (!cs_n) begin
            shift_in = {shift_in[6:0], mosi};
            bit_count++;
            if (bit_count == 8) begin
                bit_count = 0;
                if (byte_count == 0) begin
                    command = shift_in;
                    if (in_progress && command != 8'h05) violations++;
                    if (command == 8'h06) write_enabled = 1'b1;
                end else if (byte_count <= 3 && command != 8'h05) begin
                    address = {address[15:0], shift_in};
                end else if (command == 8'h02) begin
                    page_data.push_back(shift_in);
                end
                byte_count++;
                shift_out = 8'h00;
                if (command == 8'h05)
                    shift_out = {6'h0, write_enabled, in_progress};
                else if (command == 8'h03 && byte_count >= 4)
                    shift_out = read_byte(int'(address) + byte_count - 4);
            end
        end
    end

    always @(negedge sck) begin
        if (!cs_n) begin
            miso      = shift_out[7];
            shift_out = {shift_out[6:0], 1'b0};
        end
    end

    always @(posedge cs_n) begin
        if (command == 8'h02 && byte_count > 4 && write_enabled && !in_progress) begin
            foreach (page_data[index]) begin
                int unsigned location;
                location = {address[23:8], 8'(address[7:0] + index)};
                memory[location] = read_byte(location) & page_data[index];
            end
            programs++;
            write_enabled = 1'b0;
            in_progress   = 1'b1;
            in_progress  <= #(PROGRAM_TIME) 1'b0;
        end else if (command == 8'hD8 && byte_count == 4 && write_enabled && !in_progress) begin
            for (int unsigned location = {address[23:16], 16'h0}; location < {address[23:16], 16'h0} + 32'h10000; location++)
                if (memory.exists(location)) memory.delete(location);
            erases++;
            write_enabled = 1'b0;
            in_progress   = 1'b1;
            in_progress  <= #(ERASE_TIME) 1'b0;
        end
        command = 8'h00;
    end

endmodule
