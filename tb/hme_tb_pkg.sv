package hme_tb_pkg;

  localparam int BUCKETS = 8192;
  localparam int SLOTS = 4;
  localparam int CANDIDATES = 6;
  localparam int NODES_PER_SLICE = 255;
  localparam int MACROS = 44;

  // crc-32c, reflected polynomial 0x82F63B78

  int unsigned crc_table [256];

  function automatic void crc_setup();
    for (int value = 0; value < 256; value++) begin
      int unsigned register = value;
      for (int step = 0; step < 8; step++)
        register = register[0] ? ((register >> 1) ^ 32'h82F63B78) : (register >> 1);
      crc_table[value] = register;
    end
  endfunction

  function automatic int unsigned crc_byte(int unsigned register, byte unsigned data);
    return crc_table[(register ^ data) & 8'hFF] ^ (register >> 8);
  endfunction

  // a hash that feeds a further crc goes most significant byte first
  function automatic int unsigned crc_word(int unsigned register, int unsigned word);
    register = crc_byte(register, word[31:24]);
    register = crc_byte(register, word[23:16]);
    register = crc_byte(register, word[15:8]);
    return crc_byte(register, word[7:0]);
  endfunction

  function automatic int unsigned crc_text(string text);
    int unsigned register = 32'hFFFFFFFF;
    for (int index = 0; index < text.len(); index++)
      register = crc_byte(register, text[index]);
    return ~register;
  endfunction

  function automatic int unsigned crc_pair(int unsigned first, int unsigned second);
    return ~crc_word(crc_word(32'hFFFFFFFF, first), second);
  endfunction

  // key split

  function automatic int key_bucket(int unsigned key);
    return int'(key[12:0]);
  endfunction

  function automatic int key_slice(int unsigned key);
    return int'(key[1:0]);
  endfunction

  // tag and size as stored in an entry
  function automatic int key_code(int unsigned key, bit size);
    return int'({size, key[27:13]});
  endfunction

  function automatic int unsigned code_key(int code, int bucket, int unsigned high);
    return {high[3:0], code[14:0], bucket[12:0]};
  endfunction

  function automatic bit code_size(int code);
    return code[15];
  endfunction

  // stimulus generator, independent of $urandom so every start sees the same data

  int unsigned random_state = 32'h2545F491;

  function automatic void random_seed(int unsigned seed);
    random_state = (seed == 0) ? 32'h2545F491 : seed;
  endfunction

  function automatic int unsigned random_word();
    int unsigned value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  class query_record;
    int unsigned key;
    bit size;
    int label;
    longint transfer;
    int epoch;
    int count;
    logic [143:0] data;
    longint answered;

    function new(int unsigned query_key, bit query_size, int query_label);
      key = query_key;
      size = query_size;
      label = query_label;
      transfer = 0;
      epoch = 0;
      count = 0;
      data = '0;
      answered = 0;
    endfunction
  endclass

  class reference_frame;

    int width;
    int height;
    int stripes;
    int span;
    byte unsigned pixels [];
    int unsigned row_hash [];
    int unsigned hash8 [];
    int unsigned hash16 [];
    bit flat8 [];
    bit flat16 [];

    // distinct tag and size codes that reach each bucket
    shortint unsigned codes [BUCKETS][$];
    int insertions;
    int flats;
    int touched;
    int touched_slice [4];

    // a reference cut short by the next start sends cut_beats beats, and
    // keeps whole stripes before cut_stripe and cut_rows rows of it
    int cut_beats;
    int cut_stripe;
    int cut_rows;

    // replacements that the insert rule fixes for this reference, or -1
    int replaced;

    // what the bench saw of this reference
    int index;
    int epoch;
    int slot;
    longint presented;
    longint first_beat;
    longint resumed;
    longint last_beat;
    longint hidden_until;
    longint done;
    longint stripe_start [];
    int tlast_error_row;

    function new(int frame_width, int frame_height);
      width = frame_width;
      height = frame_height;
      stripes = (width + 63) / 64;
      span = stripes * 64 + 16;
      pixels = new[span * height];
      stripe_start = new[stripes];
      slot = -1;
      presented = 0;
      first_beat = 0;
      resumed = 0;
      last_beat = 0;
      hidden_until = 0;
      cut_beats = -1;
      cut_stripe = stripes;
      cut_rows = 0;
      replaced = -1;
      done = 0;
      tlast_error_row = -1;
      foreach (pixels[index])
        pixels[index] = 0;
    endfunction

    function void set_pixel(int x, int y, byte unsigned value);
      pixels[y * span + x] = value;
    endfunction

    function byte unsigned pixel(int x, int y);
      return pixels[y * span + x];
    endfunction

    // padding past the frame is sent as random bytes
    function void fill_random(int unsigned low = 0, int unsigned high = 255);
      for (int y = 0; y < height; y++)
        for (int x = 0; x < span; x++)
          if (x < width)
            set_pixel(x, y, byte'(low + random_word() % (high - low + 1)));
          else
            set_pixel(x, y, byte'(random_word()));
    endfunction

    function void fill_padding();
      for (int y = 0; y < height; y++)
        for (int x = width; x < span; x++)
          set_pixel(x, y, byte'(random_word()));
    endfunction

    function void copy_pixels(reference_frame other);
      foreach (pixels[index])
        pixels[index] = other.pixels[index];
    endfunction

    function logic [31:0] beat(int stripe, int row, int number);
      int x = stripe * 64 + number * 4;
      return {pixel(x + 3, row), pixel(x + 2, row), pixel(x + 1, row), pixel(x, row)};
    endfunction

    function bit exists(int x, int y, bit size);
      int reach = size ? 16 : 8;
      return x >= 0 && y >= 0 && x <= width - reach && y <= height - reach;
    endfunction

    function void cut(int stripe, int row, int beat);
      cut_beats = (stripe * height + row) * 20 + beat;
      cut_stripe = stripe;
      cut_rows = row;
    endfunction

    // an existing position whose block lies in stripe rows that were sent whole
    function bit inserted(int x, int y, bit size);
      int reach = size ? 16 : 8;
      if (!exists(x, y, size))
        return 0;
      if (x / 64 < cut_stripe)
        return 1;
      return x / 64 == cut_stripe && y + reach <= cut_rows;
    endfunction

    // hashes are kept for every position whose block lies in the padded frame
    function bit hashed(int x, int y, bit size);
      int reach = size ? 16 : 8;
      return x >= 0 && y >= 0 && x <= span - reach && y <= height - reach;
    endfunction

    function int unsigned hash(int x, int y, bit size);
      return size ? hash16[y * span + x] : hash8[y * span + x];
    endfunction

    function bit is_flat(int x, int y, bit size);
      return size ? flat16[y * span + x] : flat8[y * span + x];
    endfunction

    function bit block_flat(int x, int y, int reach);
      bit rows_constant = 1;
      bit columns_constant = 1;
      for (int row = 0; row < reach && rows_constant; row++)
        for (int column = 1; column < reach; column++)
          if (pixel(x + column, y + row) != pixel(x, y + row)) begin
            rows_constant = 0;
            break;
          end
      if (rows_constant)
        return 1;
      for (int column = 0; column < reach && columns_constant; column++)
        for (int row = 1; row < reach; row++)
          if (pixel(x + column, y + row) != pixel(x + column, y)) begin
            columns_constant = 0;
            break;
          end
      return columns_constant;
    endfunction

    function void add_code(int unsigned key, bit size);
      int bucket = key_bucket(key);
      shortint unsigned code = shortint'(key_code(key, size));
      foreach (codes[bucket][index])
        if (codes[bucket][index] == code)
          return;
      if (codes[bucket].size() == 0) begin
        touched++;
        touched_slice[key_slice(key)]++;
      end
      codes[bucket].push_back(code);
    endfunction

    function void build();
      row_hash = new[span * height];
      hash8 = new[span * height];
      hash16 = new[span * height];
      flat8 = new[span * height];
      flat16 = new[span * height];
      insertions = 0;
      flats = 0;
      touched = 0;
      touched_slice = '{default: 0};
      foreach (codes[bucket])
        codes[bucket].delete();

      // row hashes
      for (int y = 0; y < height; y++)
        for (int x = 0; x <= span - 8; x++) begin
          int unsigned register = 32'hFFFFFFFF;
          for (int column = 0; column < 8; column++)
            register = crc_byte(register, pixel(x + column, y));
          row_hash[y * span + x] = ~register;
        end

      // 8x8 hashes
      for (int y = 0; y <= height - 8; y++)
        for (int x = 0; x <= span - 8; x++) begin
          int unsigned register = 32'hFFFFFFFF;
          for (int row = 0; row < 8; row++)
            register = crc_word(register, row_hash[(y + row) * span + x]);
          hash8[y * span + x] = ~register;
        end

      // 16x16 hashes through the pair hashes
      for (int y = 0; y <= height - 16; y++)
        for (int x = 0; x <= span - 16; x++) begin
          int unsigned upper = crc_pair(hash8[y * span + x], hash8[y * span + x + 8]);
          int unsigned lower = crc_pair(hash8[(y + 8) * span + x], hash8[(y + 8) * span + x + 8]);
          hash16[y * span + x] = crc_pair(upper, lower);
        end

      // flat blocks and bucket census at inserted positions
      for (int size = 0; size < 2; size++)
        for (int y = 0; y < height; y++)
          for (int x = 0; x < width; x++)
            if (inserted(x, y, bit'(size))) begin
              bit flat = block_flat(x, y, size ? 16 : 8);
              if (size)
                flat16[y * span + x] = flat;
              else
                flat8[y * span + x] = flat;
              if (flat)
                flats++;
              else begin
                insertions++;
                add_code(hash(x, y, bit'(size)), bit'(size));
              end
            end
    endfunction

  endclass

endpackage
