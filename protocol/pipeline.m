-- One tile from dispatch through a decoder lane to the line buffer, cycle by cycle

const
  -- Cycles from the lock decision to the first scanout read of the band
  LOCK_LEAD : 2;

  -- Cycles a band stays unwritable before it takes a new epoch
  CHANGE_GAP : 1;

  -- A tile that lost a pair to the gating flag never sets its completion bit
  STICKY_ABORT : true;

  -- Seeded faults, 0 for none
  MUTANT : 0;

type
  Row : 0..3;
  Pair : 0..3;
  Epoch : enum { TILE_EPOCH, OTHER_EPOCH };
  LaneStage : enum { IDLE, PREPARE, WRITE, FINISH };
  BandState : enum { UNASSIGNED, FILLING, LOCKED, READING, CHANGING };
  TableEvent : enum { NONE, READ_OUT, FRAME_END, ASSIGN, ABORT };

var
  slot_cycle : 0..3;

  -- Fence control table of the buffer band, all registered
  band_state : BandState;
  epoch : Epoch;
  bit : boolean;
  others_full : boolean;
  age : 0..3;
  next_epoch : Epoch;

  -- Lane
  stage : LaneStage;
  row : Row;
  pair : Pair;
  rows_done : 0..3;
  tile_ok : boolean;

  -- Lane output register and the crossbar's gating flag
  write_valid : boolean;
  write_row : Row;
  write_pair : Pair;
  gate : boolean;
  done : boolean;

  -- Rows of the tile's column that hold the tile's own pixels, and the
  -- pairs landed in a row so far
  landed : array [Row] of boolean;
  row_landed : 0..4;

function Writable() : boolean;
begin
  return band_state = FILLING;
end;

function AllLanded() : boolean;
begin
  return forall r : Row do landed[r] end;
end;

-- A band given another epoch may have the column overwritten, so its cells
-- are counted as lost. A repeat gives the same epoch and the cells stay.
procedure ClearBand(new_epoch : Epoch);
begin
  bit := false;
  others_full := false;
  if new_epoch = OTHER_EPOCH then
    for r : Row do
      landed[r] := false;
    end;
    row_landed := 0;
  end;
end;

startstate "reset"
begin
  slot_cycle := 0;
  band_state := UNASSIGNED;
  undefine epoch;
  undefine next_epoch;
  age := 0;
  ClearBand(OTHER_EPOCH);
  stage := IDLE;
  undefine row;
  undefine pair;
  undefine rows_done;
  undefine tile_ok;
  write_valid := false;
  undefine write_row;
  undefine write_pair;
  gate := false;
  done := false;
end;

-- One clock edge. Every register takes its next value from the present ones
-- and from the inputs that the rule set picks.

ruleset dispatch : boolean; prepared : boolean; first_row : Row;
        deadline : boolean; event : TableEvent; new_epoch : Epoch;
        others : boolean do
  rule "clock"
    -- Inputs that only make sense in some states
    (!dispatch | (stage = IDLE & Writable() & !bit))
    & (!prepared | (stage = PREPARE & slot_cycle = 3))
    & (first_row = 0 | prepared)
    & (!deadline | Writable())
    & (event != READ_OUT | (band_state = READING))
    & (event != FRAME_END | (band_state = READING))
    & (event != ASSIGN | band_state = UNASSIGNED)
    & (event != ABORT | band_state = FILLING | band_state = LOCKED)
    & (new_epoch = TILE_EPOCH | event = READ_OUT | event = ASSIGN | event = ABORT)
    & (!others | (Writable() & !others_full))
  ==>
  var
    lands : boolean;
    next_gate : boolean;
    lock : boolean;
  begin
    lock := Writable() & (deadline | (bit & others_full));

    -- Write through the crossbar, enabled by last cycle's flag
    lands := write_valid & gate;
    if lands then
      assert band_state != READING "write into a band that scanout reads";
      assert band_state != UNASSIGNED & epoch = TILE_EPOCH "write into another epoch";
      if write_pair = 0 then
        row_landed := 1;
      elsif row_landed > 0 then
        row_landed := row_landed + 1;
      end;
      if row_landed = 4 then
        landed[write_row] := true;
        row_landed := 0;
      end;
    end;
    if write_valid & !gate then
      row_landed := 0;
      if STICKY_ABORT then
        tile_ok := false;
      end;
    end;

    -- Gating flag for the next cycle, from the registered table
    next_gate := Writable() & epoch = TILE_EPOCH;

    -- Bitmap update on the done pulse, epoch checked again
    if done & Writable() & epoch = TILE_EPOCH & (tile_ok | !STICKY_ABORT) then
      assert AllLanded() "completion bit set before the whole tile landed";
      bit := true;
    end;

    -- Band table
    switch band_state
    case FILLING:
      if event = ABORT then
        band_state := CHANGING;
        next_epoch := new_epoch;
        age := 0;
      elsif lock then
        band_state := LOCKED;
        age := 0;
      end;
    case LOCKED:
      if event = ABORT then
        band_state := CHANGING;
        next_epoch := new_epoch;
        age := 0;
      elsif age + 2 >= LOCK_LEAD then
        band_state := READING;
        age := 0;
      else
        age := age + 1;
      end;
    case READING:
      if event = READ_OUT then
        band_state := CHANGING;
        next_epoch := new_epoch;
        age := 0;
      elsif event = FRAME_END then
        band_state := UNASSIGNED;
        undefine epoch;
      end;
    case CHANGING:
      if age + 1 >= CHANGE_GAP then
        band_state := FILLING;
        epoch := next_epoch;
        undefine next_epoch;
        age := 0;
        ClearBand(epoch);
      else
        age := age + 1;
      end;
    case UNASSIGNED:
      if event = ASSIGN then
        band_state := CHANGING;
        next_epoch := new_epoch;
        age := 0;
      end;
    end;
    if LOCK_LEAD <= 1 & band_state = LOCKED then
      band_state := READING;
    end;
    if CHANGE_GAP = 0 & band_state = CHANGING then
      band_state := FILLING;
      epoch := next_epoch;
      undefine next_epoch;
      ClearBand(epoch);
    end;
    if others & band_state = FILLING then
      others_full := true;
    end;

    -- Lane and its output register
    done := false;
    switch stage
    case IDLE:
      if dispatch then
        -- The tag check passed, so name the band's present epoch after this tile
        if epoch = OTHER_EPOCH then
          epoch := TILE_EPOCH;
          if !isundefined(next_epoch) then
            next_epoch := (next_epoch = TILE_EPOCH ? OTHER_EPOCH : TILE_EPOCH);
          end;
        end;
        stage := PREPARE;
        tile_ok := true;
      end;
      write_valid := false;
    case PREPARE:
      if prepared & slot_cycle = 3 then
        stage := WRITE;
        row := first_row;
        pair := 0;
        rows_done := 0;
      end;
      write_valid := false;
    case WRITE:
      write_valid := true;
      write_row := row;
      write_pair := pair;
      if pair < 3 then
        pair := pair + 1;
      elsif rows_done = 3 | (MUTANT = 1 & row = 3) then
        stage := FINISH;
        undefine row;
        undefine pair;
        undefine rows_done;
      else
        row := (row + 1) % 4;
        pair := 0;
        rows_done := rows_done + 1;
      end;
    case FINISH:
      -- Done pulses in the cycle after the last pair sat in the output register
      write_valid := false;
      done := true;
      stage := IDLE;
    end;
    if !write_valid then
      undefine write_row;
      undefine write_pair;
    end;
    gate := next_gate;
    if stage = IDLE & !done then
      undefine tile_ok;
    end;

    slot_cycle := (slot_cycle + 1) % 4;
  end;
end;

invariant "complete column holds the whole tile"
  bit -> AllLanded();

invariant "full band holds every tile"
  (band_state = LOCKED | band_state = READING) & bit & others_full -> AllLanded();

liveness "a tile completes"
  bit;
