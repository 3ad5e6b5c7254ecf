-- Bank pipeline model

const
  -- Size of the model
  LANES: 2;
  ROWS: 2;
  ENTRIES: 2;
  TILES: 3;
  LAG_LIMIT: 5;

  -- A flush request loses at most a write slot, a read slot and a write slot
  WAIT_LIMIT: 3;

  -- Longest drain found is 24 cycles
  DRAIN_LIMIT: 24;
  DRAIN_CHECK: true;

  -- Switches for the fixes, so that run.sh can check the faults return
  VALID_AT_M1: true;
  HOLD_TILE_END: true;
  SKIP_SEES_CLEAR: true;

  -- A quad that finds I1 empty in a write slot goes to M1 in the next read slot
  SKIP_I1: true;

type
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  entry_t: 0..ENTRIES-1;
  tile_t: 0..TILES-1;
  lag_t: 0..LAG_LIMIT;
  position_t: 1..3;
  effect_t: enum { NONE, GROW, FULL };
  step_t: enum { READ, CAPTURED, SELECTED, COMPUTED, WRITTEN };
  input_t: enum { EMPTY, QUAD, TILE_END };
  reader_t: enum { NOBODY, MERGE, FLUSH };

  -- Tile 0 is the merging tile and 1 and 2 are closed tiles. The lag counts
  -- the quads accepted on the pixel since this state was made, so the newest
  -- state has lag 0 and LAG_LIMIT stands for anything older.
  word_t: record
    tile: tile_t;
    row: row_t;
    lag: lag_t;
    extended: boolean;
    entry: entry_t;
  end;

  extension_word_t: record
    tile: tile_t;
    row: row_t;
    lane: lane_t;
    lag: lag_t;
  end;

  quad_t: record
    row: row_t;
    tile: tile_t;
    effect: array [lane_t] of effect_t;
    first: array [lane_t] of boolean;
    after: array [lane_t] of lag_t;
    read: array [lane_t] of boolean;
    step: step_t;
    word: array [lane_t] of word_t;
    forward: array [lane_t] of word_t;
    pending: array [lane_t] of boolean;
    extension_pending: array [lane_t] of boolean;
    extension_data: array [lane_t] of extension_word_t;
  end;

var
  read_slot: boolean;

  -- I1 register
  input_kind: input_t;
  input_quad: quad_t;
  input_checked: boolean;
  input_passed: boolean;

  -- M1/M2, M3/M4 and M5/M6, one cadence each
  full: array [position_t] of boolean;
  pipe: array [position_t] of quad_t;

  -- Bank macros of the two lanes and the valid map
  bank: array [row_t] of array [lane_t] of word_t;
  bank_out: array [lane_t] of word_t;
  valid: array [row_t] of array [lane_t] of boolean;

  -- Shared extension macro and free map
  extension: array [entry_t] of extension_word_t;
  extension_out: extension_word_t;
  extension_reader: reader_t;
  extension_reader_lane: lane_t;
  free: array [entry_t] of boolean;

  -- Reference: pixels written in each tile
  closed: 0..TILES-1;
  touched: array [tile_t] of array [row_t] of array [lane_t] of boolean;

  -- Flush sequencer and flushed-row scoreboard
  flush_active: boolean;
  flush_tile: tile_t;
  flush_next: 0..ROWS;
  flush_staging: boolean;
  flush_captured: boolean;
  flush_row: row_t;
  flush_read: array [lane_t] of boolean;
  flush_data: array [lane_t] of word_t;
  flush_extension: array [lane_t] of boolean;
  passed: array [row_t] of boolean;

  -- Arbiter turns and the flush wait counter
  flush_turn: boolean;
  extension_flush_turn: boolean;
  flush_wait: 0..WAIT_LIMIT+1;

function defined(word: word_t): boolean;
begin
  return !isundefined(word.lag);
end;

function owners(entry: entry_t): 0..LANES*ROWS+LANES;
var count: 0..LANES*ROWS+LANES;
begin
  count := 0;
  for row: row_t do
    for lane: lane_t do
      if defined(bank[row][lane]) then
        if bank[row][lane].extended then
          if bank[row][lane].entry = entry then
            count := count + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  if flush_staging & flush_captured then
    for lane: lane_t do
      if flush_extension[lane] then
        if flush_data[lane].entry = entry then
          count := count + 1;
        endif;
      endif;
    endfor;
  endif;
  return count;
end;

function tile_in_pipe(label: tile_t): boolean;
begin
  return exists position: position_t do full[position] & pipe[position].tile = label endexists;
end;

-- Ageing of every stored state of a pixel when a quad on it is accepted
procedure age_word(var word: word_t; row: row_t);
begin
  if defined(word) then
    if word.tile = 0 & word.row = row & word.lag < LAG_LIMIT then
      word.lag := word.lag + 1;
    endif;
  endif;
end;

procedure age_extension(var word: extension_word_t; row: row_t; lane: lane_t);
begin
  if !isundefined(word.lag) then
    if word.tile = 0 & word.row = row & word.lane = lane & word.lag < LAG_LIMIT then
      word.lag := word.lag + 1;
    endif;
  endif;
end;

procedure age_pixel(row: row_t; lane: lane_t);
begin
  for other: row_t do
    age_word(bank[other][lane], row);
  endfor;
  age_word(bank_out[lane], row);
  age_word(flush_data[lane], row);
  for entry: entry_t do
    age_extension(extension[entry], row, lane);
  endfor;
  age_extension(extension_out, row, lane);
  for position: position_t do
    if full[position] then
      alias quad: pipe[position] do
        age_word(quad.word[lane], row);
        age_word(quad.forward[lane], row);
        age_extension(quad.extension_data[lane], row, lane);
        if quad.tile = 0 & quad.row = row & !isundefined(quad.after[lane]) then
          assert quad.after[lane] < LAG_LIMIT - 2 "model limit: too many quads on one pixel";
          quad.after[lane] := quad.after[lane] + 1;
        endif;
      endalias;
    endif;
  endfor;
end;

-- Relabelling of every stored state when a tile end is taken
procedure shift_word(var word: word_t);
begin
  if defined(word) then
    assert word.tile < TILES - 1 "model limit: state older than three tiles";
    word.tile := word.tile + 1;
  endif;
end;

procedure shift_extension(var word: extension_word_t);
begin
  if !isundefined(word.lag) then
    assert word.tile < TILES - 1 "model limit: state older than three tiles";
    word.tile := word.tile + 1;
  endif;
end;

procedure shift_tiles();
begin
  for lane: lane_t do
    for row: row_t do
      shift_word(bank[row][lane]);
    endfor;
    shift_word(bank_out[lane]);
    shift_word(flush_data[lane]);
    for position: position_t do
      if full[position] then
        shift_word(pipe[position].word[lane]);
        shift_word(pipe[position].forward[lane]);
        shift_extension(pipe[position].extension_data[lane]);
      endif;
    endfor;
  endfor;
  for entry: entry_t do
    shift_extension(extension[entry]);
  endfor;
  shift_extension(extension_out);
  for position: position_t do
    if full[position] then
      assert pipe[position].tile < TILES - 1 "model limit: quad older than three tiles";
      pipe[position].tile := pipe[position].tile + 1;
    endif;
  endfor;
  if flush_active then
    flush_tile := flush_tile + 1;
  endif;
  for row: row_t do
    for lane: lane_t do
      assert !touched[TILES-1][row][lane] "model limit: reference older than three tiles";
      touched[TILES-1][row][lane] := touched[1][row][lane];
      touched[1][row][lane] := touched[0][row][lane];
      touched[0][row][lane] := false;
    endfor;
  endfor;
end;

-- M2: capture the bank word and compare with the older quads in flight
procedure capture_m2();
var matched: boolean;
begin
  alias quad: pipe[1] do
    for lane: lane_t do
      if quad.read[lane] then
        quad.word[lane] := bank_out[lane];
      endif;
    endfor;

    for lane: lane_t do
      if quad.effect[lane] != NONE then
        matched := false;

        -- Take the result of the quad in M6 now, and of the quad in M4 when it reaches M5
        if full[3] then
          if pipe[3].row = quad.row & pipe[3].effect[lane] != NONE then
            assert pipe[3].step = COMPUTED | pipe[3].step = WRITTEN "M6 result missing at compare";
            quad.forward[lane] := pipe[3].word[lane];
            matched := true;
          endif;
        endif;
        if full[2] then
          if pipe[2].row = quad.row & pipe[2].effect[lane] != NONE then
            quad.pending[lane] := true;
            matched := true;
          endif;
        endif;

        -- Drop the macro word when an older quad supplies the state
        if matched then
          undefine quad.word[lane];
        elsif quad.read[lane] then
          if !defined(quad.word[lane]) then
            error "merge uses an unknown bank word";
          endif;
          quad.extension_pending[lane] := quad.word[lane].extended;
        endif;
      endif;
    endfor;

    quad.step := CAPTURED;
  endalias;
end;

-- M4: select the merge input and check it against the reference
procedure select_m4(reader: reader_t; reader_lane: lane_t; seen: extension_word_t);
var input: word_t;
begin
  alias quad: pipe[2] do
    if reader = MERGE then
      quad.extension_data[reader_lane] := seen;
    endif;

    if !exists lane: lane_t do quad.extension_pending[lane] endexists then
      for lane: lane_t do
        if quad.effect[lane] != NONE then
          assert !quad.pending[lane] "forwarded result missing at M4";
          if defined(quad.forward[lane]) then
            input := quad.forward[lane];
          elsif quad.read[lane] then
            input := quad.word[lane];
            if !defined(input) then
              error "merge uses an unknown bank word";
            endif;
            if input.extended then
              alias data: quad.extension_data[lane] do
                if isundefined(data.lag) then
                  error "merge uses unknown extension data";
                endif;
                if data.tile != input.tile | data.row != input.row | data.lane != lane | data.lag != input.lag then
                  error "merge uses stale extension data";
                endif;
              endalias;
              assert !free[input.entry] "merge reads a free extension entry";
            endif;
          else
            undefine input;
            input.tile := quad.tile;
            input.row := quad.row;
            input.extended := false;
          endif;

          if input.tile != quad.tile then
            error "merge input belongs to another tile";
          endif;
          if quad.first[lane] then
            if defined(input) then
              error "first merge of the pixel sees an earlier state";
            endif;
          else
            if !defined(input) then
              error "merge starts from the clear state after an earlier write";
            endif;
            if input.lag != quad.after[lane] + 1 then
              error "merge input is stale";
            endif;
          endif;
          quad.word[lane] := input;
        else
          undefine quad.word[lane];
        endif;
        quad.read[lane] := false;
      endfor;
      undefine quad.first;
      undefine quad.forward;
      undefine quad.extension_data;
      quad.step := SELECTED;
    endif;
  endalias;
end;

-- M5: merge, allocate or free the extension entry, pass the result on
procedure compute_m5();
var
  input: word_t;
  result: word_t;
  younger: position_t;
  found: boolean;
  release: array [entry_t] of boolean;
begin
  for entry: entry_t do
    release[entry] := false;
  endfor;

  alias quad: pipe[3] do
    for lane: lane_t do
      if quad.effect[lane] != NONE then
        input := quad.word[lane];
        undefine result;
        result.tile := quad.tile;
        result.row := quad.row;
        result.lag := quad.after[lane];
        result.extended := false;

        switch quad.effect[lane]
        case FULL:
          if input.extended then
            assert !free[input.entry] "extension entry freed twice";
            release[input.entry] := true;
          endif;
        case GROW:
          if input.extended then
            result.extended := true;
            result.entry := input.entry;
          else
            found := false;
            for entry: entry_t do
              if !found & free[entry] then
                assert owners(entry) = 0 "allocated extension entry still has an owner";
                free[entry] := false;
                result.extended := true;
                result.entry := entry;
                found := true;
              endif;
            endfor;
          endif;
        endswitch;

        quad.word[lane] := result;
        quad.extension_pending[lane] := result.extended;
        quad.effect[lane] := GROW;

        -- Forward to the next younger quad if it matched this one at M2
        if full[2] then
          younger := 2;
        else
          younger := 1;
        endif;
        if full[younger] then
          if pipe[younger].pending[lane] then
            pipe[younger].forward[lane] := result;
            pipe[younger].pending[lane] := false;
          endif;
        endif;
      endif;
    endfor;
    undefine quad.after;
    quad.step := COMPUTED;
  endalias;

  -- Return freed entries after this cycle's allocation
  for entry: entry_t do
    if release[entry] then
      free[entry] := true;
      undefine extension[entry];
    endif;
  endfor;
end;

-- Flush staging: capture a row, check it, read its extension entries
procedure capture_flush(reader: reader_t; reader_lane: lane_t; seen: extension_word_t);
begin
  if flush_staging & !flush_captured then
    for lane: lane_t do
      if flush_read[lane] then
        flush_data[lane] := bank_out[lane];
        alias data: flush_data[lane] do
          if !defined(data) then
            error "flush reads an unknown bank word";
          endif;
          if data.tile != flush_tile then
            error "flush reads another tile's data";
          endif;
          if data.row != flush_row | data.lag != 0 then
            error "flush reads stale data";
          endif;
          flush_extension[lane] := data.extended;
        endalias;
      elsif touched[flush_tile][flush_row][lane] then
        error "flush sends the clear color for a written pixel";
      endif;
    endfor;
    flush_captured := true;
  endif;

  if reader = FLUSH then
    if isundefined(seen.lag) then
      error "flush reads unknown extension data";
    endif;
    if seen.tile != flush_tile | seen.row != flush_row | seen.lane != reader_lane | seen.lag != 0 then
      error "flush reads stale extension data";
    endif;
  endif;

  -- Release the staging register once the row is complete
  if flush_staging & flush_captured & !exists lane: lane_t do flush_extension[lane] endexists then
    for lane: lane_t do
      touched[flush_tile][flush_row][lane] := false;
      flush_read[lane] := false;
    endfor;
    flush_staging := false;
    flush_captured := false;
    undefine flush_row;
    undefine flush_data;
  endif;
end;

procedure cycle(offer: input_t; offer_row: row_t; effect0: effect_t; effect1: effect_t; ready: boolean);
var
  reader: reader_t;
  reader_lane: lane_t;
  seen: extension_word_t;
  check_read: array [lane_t] of boolean;
  check_passed: boolean;
  busy: array [lane_t] of boolean;
  merge_wants: boolean;
  flush_wants: boolean;
  flush_lanes: array [lane_t] of boolean;
  conflict: boolean;
  merge_granted: boolean;
  flush_granted: boolean;
  merge_lane: lane_t;
  merge_extension: boolean;
  flush_lane: lane_t;
  flush_extension_wants: boolean;
  extension_done: boolean;
  flush_refused: boolean;
  flush_served: boolean;
  take_end: boolean;
  start_flush: boolean;
  row: row_t;
  skip: boolean;
  start_valid: array [row_t] of array [lane_t] of boolean;
begin
  -- Decide whether an offered quad skips I1, and keep the map it would see without the clear of this cycle
  skip := SKIP_I1 & !read_slot & input_kind = EMPTY;
  start_valid := valid;

  -- Latch last cycle's extension read
  reader := extension_reader;
  undefine reader_lane;
  if reader != NOBODY then
    reader_lane := extension_reader_lane;
  endif;
  seen := extension_out;
  extension_reader := NOBODY;
  undefine extension_reader_lane;
  undefine extension_out;

  -- Look up the valid bits and the scoreboard for the quad in I1
  if input_kind = QUAD then
    for lane: lane_t do
      check_read[lane] := input_quad.effect[lane] != NONE & valid[input_quad.row][lane];
    endfor;
    check_passed := passed[input_quad.row];
  endif;

  -- Decide the tile end and the flush start from the registered state
  take_end := input_kind = TILE_END & closed < TILES - 1 & (!HOLD_TILE_END | closed = 0);
  start_flush := !flush_active & closed > 0;
  if start_flush then
    start_flush := !tile_in_pipe(closed);
  endif;

  -- Capture read data of the last cycle
  if !read_slot & full[1] then
    if pipe[1].step = READ then
      capture_m2();
    endif;
  endif;
  if !read_slot & full[2] then
    if pipe[2].step = CAPTURED then
      select_m4(reader, reader_lane, seen);
    endif;
  endif;
  capture_flush(reader, reader_lane, seen);
  undefine bank_out;

  for lane: lane_t do
    busy[lane] := false;
  endfor;
  flush_refused := false;
  flush_served := false;

  -- M5 in read slots, M6 bank writes in write slots
  if full[3] then
    if read_slot & pipe[3].step = SELECTED then
      compute_m5();
    elsif !read_slot & pipe[3].step = COMPUTED then
      for lane: lane_t do
        if pipe[3].effect[lane] != NONE then
          bank[pipe[3].row][lane] := pipe[3].word[lane];
          busy[lane] := true;
          if !VALID_AT_M1 then
            valid[pipe[3].row][lane] := true;
          endif;
        endif;
      endfor;
      pipe[3].step := WRITTEN;
    endif;
  endif;

  -- Bank requests of the merge (M1) and the flush
  merge_wants := read_slot & input_kind = QUAD & input_checked & input_passed & !full[1];
  flush_wants := flush_active & !flush_staging & flush_next < ROWS & ready;
  for lane: lane_t do
    flush_lanes[lane] := false;
    if flush_wants then
      flush_lanes[lane] := valid[flush_next][lane];
    endif;
  endfor;

  -- Arbitrate: merge write first, then merge read and flush read in turn
  merge_granted := merge_wants;
  flush_granted := flush_wants;
  if flush_wants then
    if exists lane: lane_t do flush_lanes[lane] & busy[lane] endexists then
      flush_granted := false;
    endif;
  endif;
  conflict := merge_wants & flush_granted & exists lane: lane_t do input_quad.read[lane] & flush_lanes[lane] endexists;
  if conflict then
    if flush_turn then
      merge_granted := false;
    else
      flush_granted := false;
    endif;
    flush_turn := !flush_turn;
  endif;

  if merge_granted then
    for lane: lane_t do
      if input_quad.read[lane] then
        assert !busy[lane] "bank read meets another access";
        bank_out[lane] := bank[input_quad.row][lane];
        busy[lane] := true;
      endif;
      if VALID_AT_M1 & input_quad.effect[lane] != NONE then
        valid[input_quad.row][lane] := true;
      endif;
    endfor;
    pipe[1] := input_quad;
    pipe[1].step := READ;
    full[1] := true;
    input_kind := EMPTY;
    undefine input_quad;
    input_checked := false;
    input_passed := false;
  endif;

  if flush_granted then
    row := flush_next;
    for lane: lane_t do
      flush_read[lane] := flush_lanes[lane];
      if flush_lanes[lane] then
        assert !busy[lane] "flush read meets another access";
        bank_out[lane] := bank[row][lane];
        undefine bank[row][lane];
        valid[row][lane] := false;
        busy[lane] := true;
      endif;
    endfor;
    flush_staging := true;
    flush_captured := false;
    flush_row := row;
    passed[row] := true;
    flush_next := flush_next + 1;
    flush_served := true;
  elsif flush_wants then
    flush_refused := true;
  endif;

  -- Extension macro: reads in read slots, writes in write slots
  if read_slot then
    merge_extension := false;
    if full[2] then
      if pipe[2].step = CAPTURED then
        for lane: lane_t do
          if !merge_extension & pipe[2].extension_pending[lane] then
            merge_extension := true;
            merge_lane := lane;
          endif;
        endfor;
      endif;
    endif;
    flush_extension_wants := false;
    if flush_staging & flush_captured then
      for lane: lane_t do
        if !flush_extension_wants & flush_extension[lane] then
          flush_extension_wants := true;
          flush_lane := lane;
        endif;
      endfor;
    endif;

    if merge_extension & flush_extension_wants then
      if extension_flush_turn then
        merge_extension := false;
      else
        flush_extension_wants := false;
        flush_refused := true;
      endif;
      extension_flush_turn := !extension_flush_turn;
    endif;

    if merge_extension then
      extension_out := extension[pipe[2].word[merge_lane].entry];
      extension_reader := MERGE;
      extension_reader_lane := merge_lane;
      pipe[2].extension_pending[merge_lane] := false;
    elsif flush_extension_wants then
      alias entry: flush_data[flush_lane].entry do
        assert !free[entry] "flush reads a free extension entry";
        extension_out := extension[entry];
        free[entry] := true;
        undefine extension[entry];
      endalias;
      extension_reader := FLUSH;
      extension_reader_lane := flush_lane;
      flush_extension[flush_lane] := false;
      flush_served := true;
    endif;
  elsif full[3] then
    if pipe[3].step = WRITTEN then
      extension_done := false;
      for lane: lane_t do
        if !extension_done & pipe[3].extension_pending[lane] then
          alias word: pipe[3].word[lane] do
            assert !free[word.entry] "extension write to a free entry";
            extension[word.entry].tile := word.tile;
            extension[word.entry].row := word.row;
            extension[word.entry].lane := lane;
            extension[word.entry].lag := word.lag;
          endalias;
          pipe[3].extension_pending[lane] := false;
          extension_done := true;
        endif;
      endfor;
    endif;
  endif;

  -- Count the cycles in which the flush asks and is refused
  if flush_refused then
    if flush_wait < WAIT_LIMIT + 1 then
      flush_wait := flush_wait + 1;
    endif;
  elsif flush_served | !(flush_wants | flush_staging) then
    flush_wait := 0;
  endif;

  -- Finish the flush after its last row
  if flush_active & flush_next = ROWS & !flush_staging then
    flush_active := false;
    flush_turn := false;
    extension_flush_turn := false;
    closed := closed - 1;
    undefine flush_tile;
    undefine flush_next;
  endif;
  if start_flush then
    flush_active := true;
    flush_tile := closed;
    flush_next := 0;
  endif;

  -- Advance a cadence at the end of each write slot
  if !read_slot then
    if full[3] then
      if pipe[3].step = WRITTEN & !exists lane: lane_t do pipe[3].extension_pending[lane] endexists then
        full[3] := false;
        undefine pipe[3];
      endif;
    endif;
    if full[2] & !full[3] then
      if pipe[2].step = SELECTED then
        pipe[3] := pipe[2];
        full[3] := true;
        full[2] := false;
        undefine pipe[2];
      endif;
    endif;
    if full[1] & !full[2] then
      if pipe[1].step = CAPTURED then
        pipe[2] := pipe[1];
        full[2] := true;
        full[1] := false;
        undefine pipe[1];
      endif;
    endif;
  endif;

  -- Refresh the checks of a quad that stays in I1
  if input_kind = QUAD then
    for lane: lane_t do
      input_quad.read[lane] := check_read[lane];
    endfor;
    input_passed := check_passed;
    input_checked := true;
  endif;

  -- Take the tile end and restart the scoreboard
  if take_end then
    shift_tiles();
    closed := closed + 1;
    for row: row_t do
      passed[row] := false;
    endfor;
    input_kind := EMPTY;
  endif;

  -- Accept the offered transfer into I1 in acceptance order
  if input_kind = EMPTY & offer != EMPTY then
    input_kind := offer;
    input_checked := false;
    input_passed := false;
    if offer = QUAD then
      undefine input_quad;
      input_quad.row := offer_row;
      input_quad.tile := 0;
      input_quad.effect[0] := effect0;
      input_quad.effect[1] := effect1;
      for lane: lane_t do
        input_quad.read[lane] := false;
        input_quad.pending[lane] := false;
        input_quad.extension_pending[lane] := false;
        if input_quad.effect[lane] != NONE then
          age_pixel(offer_row, lane);
          input_quad.first[lane] := !touched[0][offer_row][lane];
          input_quad.after[lane] := 0;
          touched[0][offer_row][lane] := true;
        endif;
      endfor;

      -- Make the checks at acceptance for a quad that skips I1
      if skip then
        for lane: lane_t do
          if SKIP_SEES_CLEAR then
            input_quad.read[lane] := input_quad.effect[lane] != NONE & valid[offer_row][lane];
          else
            input_quad.read[lane] := input_quad.effect[lane] != NONE & start_valid[offer_row][lane];
          endif;
        endfor;
        input_passed := passed[offer_row];
        input_checked := true;
      endif;
    endif;
  endif;

  read_slot := !read_slot;
end;

-- I1 can take a new transfer at the end of this cycle
function input_may_free(): boolean;
begin
  switch input_kind
  case EMPTY:
    return true;
  case QUAD:
    return read_slot & input_checked & input_passed & !full[1];
  else
    return closed < TILES - 1 & (!HOLD_TILE_END | closed = 0);
  endswitch;
end;

startstate "reset"
begin
  read_slot := true;
  input_kind := EMPTY;
  undefine input_quad;
  input_checked := false;
  input_passed := false;
  for position: position_t do
    full[position] := false;
  endfor;
  undefine pipe;
  undefine bank;
  undefine bank_out;
  for row: row_t do
    for lane: lane_t do
      valid[row][lane] := false;
    endfor;
    passed[row] := true;
  endfor;
  undefine extension;
  undefine extension_out;
  extension_reader := NOBODY;
  undefine extension_reader_lane;
  for entry: entry_t do
    free[entry] := true;
  endfor;
  closed := 0;
  for tile: tile_t do
    for row: row_t do
      for lane: lane_t do
        touched[tile][row][lane] := false;
      endfor;
    endfor;
  endfor;
  flush_active := false;
  undefine flush_tile;
  undefine flush_next;
  flush_staging := false;
  flush_captured := false;
  undefine flush_row;
  for lane: lane_t do
    flush_read[lane] := false;
    flush_extension[lane] := false;
  endfor;
  undefine flush_data;
  flush_turn := false;
  extension_flush_turn := false;
  flush_wait := 0;
end;

function drained(): boolean;
begin
  return input_kind = EMPTY & !flush_active & closed = 0
    & forall position: position_t do !full[position] endforall;
end;

-- The write-out can stall the flush only while it has rows to read
function stall_matters(): boolean;
begin
  return flush_active & flush_next < ROWS;
end;

-- One cycle with a quad offered. A quad is offered at the end of a read
-- slot, or at the end of a write slot into an empty I1, which it skips. One
-- that arrives in a write slot behind another reaches M1 in the same slot as
-- one offered a cycle later. Lane 1 takes no full-coverage quads, because
-- lane 0 already frees and reuses extension entries.
ruleset row: row_t; effect0: effect_t; effect1: effect_t; ready: boolean do
  rule "quad"
    (read_slot | (SKIP_I1 & input_kind = EMPTY)) & effect1 != FULL
    & (ready | stall_matters()) & input_may_free()
  ==>
  begin
    cycle(QUAD, row, effect0, effect1, ready);
  end;
end;

-- One cycle with a tile end or nothing offered
ruleset ready: boolean do
  rule "tile end"
    (ready | stall_matters()) & input_may_free()
  ==>
  begin
    cycle(TILE_END, 0, NONE, NONE, ready);
  end;

  rule "idle"
    ready | stall_matters()
  ==>
  begin
    cycle(EMPTY, 0, NONE, NONE, ready);
  end;
end;

-- Drain with the write-out ready and nothing offered. Checking from read
-- slots is enough, because a run that never drains passes through one.
rule "drain"
  DRAIN_CHECK & read_slot & !drained()
==>
var count: 0..DRAIN_LIMIT;
begin
  count := 0;
  while !drained() & count < DRAIN_LIMIT do
    cycle(EMPTY, 0, NONE, NONE, true);
    count := count + 1;
  endwhile;
  assert drained() "pipeline or flush fails to drain";
end;

invariant "extension entry has one owner"
  forall entry: entry_t do owners(entry) <= 1 endforall;

invariant "flush waits a bounded time"
  flush_wait <= WAIT_LIMIT;

invariant "one tile waits for its flush"
  !HOLD_TILE_END | closed <= 1;


cover "forward from both older quads"
  full[1] & pipe[1].step = CAPTURED
  & exists lane: lane_t do pipe[1].pending[lane] & defined(pipe[1].forward[lane]) endexists;

cover "quad three places behind reads the bank"
  full[1] & full[2] & full[3] & !read_slot & pipe[1].step = READ
  & pipe[2].row = pipe[1].row & pipe[3].row = pipe[1].row
  & exists lane: lane_t do
      pipe[1].read[lane] & defined(bank_out[lane])
      & pipe[2].effect[lane] != NONE & pipe[3].effect[lane] != NONE
    endexists;

cover "two extension reads hold the lanes"
  full[2] & !read_slot & pipe[2].step = CAPTURED
  & !pipe[2].extension_pending[0] & pipe[2].extension_pending[1];

cover "two extension writes hold the lanes"
  full[3] & read_slot & pipe[3].step = WRITTEN & pipe[3].extension_pending[1];

cover "extension overflow"
  full[3] & pipe[3].step = SELECTED & forall entry: entry_t do !free[entry] endforall
  & exists lane: lane_t do pipe[3].effect[lane] = GROW & !pipe[3].word[lane].extended endexists;

cover "flush reads two extension entries of one row"
  flush_staging & flush_captured & flush_extension[0] & flush_extension[1];

cover "flush waits for its turn"
  flush_wait = WAIT_LIMIT;

cover "tile end waits for the previous flush"
  input_kind = TILE_END & closed = 1;

cover "quad waits for the scoreboard"
  input_kind = QUAD & input_checked & !input_passed;
