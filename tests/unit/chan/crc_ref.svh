// crc-32 of ieee 802.3 over fields of crc_buf, each taken low byte first
logic [15:0] crc_buf [0:8191];

function automatic logic [31:0] crc_fields(input int first, input int count);
  logic [31:0] state;
  logic [15:0] value;
  state = 32'hFFFFFFFF;
  for (int k = first; k < first + count; k++) begin
    value = crc_buf[k];
    for (int i = 0; i < 16; i++) begin
      if (state[0] ^ value[i]) begin
        state = (state >> 1) ^ 32'hEDB88320;
      end else begin
        state = state >> 1;
      end
    end
  end
  return ~state;
endfunction
