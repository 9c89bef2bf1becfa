-- Tile protocol between the dies and the scanout assembler, message level

const
  DIE_COUNT : 2;
  COLUMN_COUNT : 2;
  BAND_COUNT : 2;
  TAG_COUNT : 8;
  HALF : TAG_COUNT / 2;
  CREDIT_COUNT : 1;
  LINK_DEPTH : 1;
  LINK_LATENCY : false;
  QUEUE_DEPTH : 1;
  OUTSTANDING_DEPTH : 1;
  LANE_COUNT : 1;

  -- Maps a frame may use, index = die of region 0 + 2 * die of region 1
  MAP_FIRST : 1;
  MAP_LAST : 2;

  -- Core resets in one run. Liveness must then hold without a further reset.
  CORE_RESETS : 1;

  -- Protocol variants, true for the rules we propose
  MAP_FROM_FENCES : true;
  RESYNC_AFTER_LINK_DRAINS : true;
  FIRST_FLIP_RELEASE : true;
  NO_FRAME_CANDIDATES : 2;
  SHOWN_CANDIDATES : 2;
  FLIP_AFTER_RELEASES : true;

  -- Seeded faults in the block, 0 for none
  MUTANT : 0;

type
  Die : 0..DIE_COUNT - 1;
  Column : 0..COLUMN_COUNT - 1;
  Region : 0..COLUMN_COUNT - 1;
  Band : 0..BAND_COUNT - 1;
  Tag : 0..TAG_COUNT - 1;
  Buffer : 0..1;
  Lane : 0..LANE_COUNT - 1;
  Slot : 0..1;
  MapIndex : 0..DIE_COUNT * DIE_COUNT - 1;
  MapChoice : MAP_FIRST..MAP_LAST;
  Map : array [Region] of Die;

  Request : record
    valid : boolean;
    tag : Tag;
    band : Band;
    column : Column;
  end;

  BeatKind : enum { TILE, FENCE, CONFIG };
  Beat : record
    kind : BeatKind;
    tag : Tag;
    band : Band;
    column : Column;
    region : Region;
    map : Map;
  end;

  -- Die to port: beats in flight, then beats in the receive buffer at the head
  Link : record
    beats : array [0..LINK_DEPTH - 1] of Beat;
    count : 0..LINK_DEPTH;
    arrived : 0..CREDIT_COUNT;
  end;

  PortState : enum { WAIT_RESYNC, OPEN };
  Port : record
    state : PortState;
    queue : array [0..QUEUE_DEPTH - 1] of Request;
    queued : 0..QUEUE_DEPTH;
    release_valid : boolean;
    release_tag : Tag;
    resync_valid : boolean;
  end;

  BufferBand : record
    tag : Tag;
    band : Band;
    writable : boolean;
    shown : boolean;
    bitmap : array [Column] of boolean;
    to_request : array [Column] of boolean;
  end;

  LaneState : record
    valid : boolean;
    tag : Tag;
    band : Band;
    column : Column;
    buffer : Buffer;
  end;

  Mode : enum { NO_FRAME, SHOWING };
  Phase : enum { WAIT_VBLANK, ENDED, STARTED, ACTIVE, BLANK };

  DieState : record
    synced : boolean;
    credits : 0..CREDIT_COUNT;
    outstanding : array [0..OUTSTANDING_DEPTH - 1] of Request;
    held : 0..2;
    newest : Tag;
    fence_todo : array [Slot] of array [Region] of boolean;
    config_todo : boolean;
    config_ready : boolean;
    flip_known : boolean;
  end;

var
  mode : Mode;
  phase : Phase;
  displayed : Tag;
  pending : Tag;
  fences : array [Region] of boolean;
  displayed_map : Map;
  pending_map : Map;
  older_fences : array [Region] of boolean;
  older_map : Map;
  older_open : boolean;
  flipped : boolean;
  current : Band;
  buffers : array [Buffer] of BufferBand;
  lanes : array [Lane] of LaneState;
  ports : array [Die] of Port;
  links : array [Die] of Link;
  dies : array [Die] of DieState;
  frame_map : array [Tag] of Map;
  resets_left : 0..CORE_RESETS;

-- Helpers

function Next(t : Tag) : Tag;
begin
  return (t + 1) % TAG_COUNT;
end;

function Previous(t : Tag) : Tag;
begin
  return (t + TAG_COUNT - 1) % TAG_COUNT;
end;

-- Tag a is 1 to HALF - 1 frames after tag b
function Ahead(a : Tag; b : Tag) : boolean;
begin
  return (a + TAG_COUNT - b) % TAG_COUNT != 0
         & (a + TAG_COUNT - b) % TAG_COUNT < HALF;
end;

function NotAfter(a : Tag; b : Tag) : boolean;
begin
  return a = b | Ahead(b, a);
end;

function MapOf(index : MapIndex) : Map;
var m : Map;
begin
  for r : Region do
    if r = 0 then
      m[r] := index % DIE_COUNT;
    else
      m[r] := index / DIE_COUNT;
    end;
  end;
  return m;
end;

function Oldest(d : Die) : Tag;
begin
  return (dies[d].newest + TAG_COUNT + 1 - dies[d].held) % TAG_COUNT;
end;

function SlotTag(d : Die; s : Slot) : Tag;
begin
  return (Oldest(d) + s) % TAG_COUNT;
end;

function Holds(d : Die; t : Tag) : boolean;
begin
  return exists s : Slot do s < dies[d].held & SlotTag(d, s) = t end;
end;

function BandFull(b : Buffer) : boolean;
begin
  return forall c : Column do buffers[b].bitmap[c] end;
end;

function FencesComplete() : boolean;
begin
  return forall r : Region do fences[r] end;
end;

function OlderComplete() : boolean;
begin
  return forall r : Region do older_fences[r] end;
end;

-- A message of this tag is still on its way, so reusing the tag would alias
function TagInFlight(t : Tag) : boolean;
begin
  return (exists d : Die do
            (exists s : Slot do
               s < dies[d].held & SlotTag(d, s) = t
               & (exists r : Region do dies[d].fence_todo[s][r] end) end)
            | (exists i : 0..OUTSTANDING_DEPTH - 1 do
                 dies[d].outstanding[i].valid & dies[d].outstanding[i].tag = t end)
            | (exists i : 0..LINK_DEPTH - 1 do
                 i < links[d].count
                 & (links[d].beats[i].kind = TILE | links[d].beats[i].kind = FENCE)
                 & links[d].beats[i].tag = t end)
            | (exists i : 0..QUEUE_DEPTH - 1 do
                 i < ports[d].queued & ports[d].queue[i].tag = t end)
          end)
         | (exists l : Lane do lanes[l].valid & lanes[l].tag = t end);
end;

function TagInUse(t : Tag) : boolean;
begin
  return TagInFlight(t) | (exists d : Die do Holds(d, t) end);
end;

-- A fence that moves the pending tag
function AdvancesPending(beat : Beat) : boolean;
begin
  return beat.kind = FENCE
         & ((mode = NO_FRAME & (isundefined(pending) | Ahead(beat.tag, pending)))
            | (mode = SHOWING & SHOWN_CANDIDATES = 2 & !older_open
               & beat.tag = Next(pending)));
end;

procedure ForgetFreedFrames();
begin
  for f : Tag do
    if !(exists e : Die do Holds(e, f) end) then
      undefine frame_map[f];
    end;
  end;
end;

procedure ClearBuffer(b : Buffer);
begin
  undefine buffers[b].tag;
  undefine buffers[b].band;
  buffers[b].writable := false;
  buffers[b].shown := false;
  for c : Column do
    buffers[b].bitmap[c] := false;
    buffers[b].to_request[c] := false;
  end;
end;

procedure AssignBuffer(b : Buffer; band : Band);
begin
  buffers[b].tag := displayed;
  buffers[b].band := band;
  buffers[b].writable := true;
  buffers[b].shown := false;
  for c : Column do
    buffers[b].bitmap[c] := false;
    buffers[b].to_request[c] := true;
  end;
end;

-- Display a band, early when full or at its deadline
procedure ShowBuffer(b : Buffer);
begin
  if MUTANT != 1 then
    buffers[b].writable := false;
  end;
  buffers[b].shown := true;
end;

procedure FlushQueue(d : Die);
begin
  for i : 0..QUEUE_DEPTH - 1 do
    undefine ports[d].queue[i];
    ports[d].queue[i].valid := false;
  end;
  ports[d].queued := 0;
end;

procedure ClearFences();
begin
  for r : Region do
    fences[r] := false;
    if MAP_FROM_FENCES then
      undefine pending_map[r];
    end;
  end;
end;

procedure ClearOlder();
begin
  for r : Region do
    older_fences[r] := false;
    undefine older_map[r];
  end;
  older_open := false;
end;

procedure FrameStart();
begin
  if MUTANT != 2 then
    for d : Die do
      FlushQueue(d);
    end;
  end;
  AssignBuffer(0, 0);
  AssignBuffer(1, 1);
  undefine current;
  phase := STARTED;
end;

procedure SendRelease(t : Tag);
begin
  for d : Die do
    ports[d].release_valid := true;
    ports[d].release_tag := t;
  end;
end;

procedure PushBeat(d : Die; beat : Beat);
begin
  assert links[d].count < LINK_DEPTH "link overflow";
  links[d].beats[links[d].count] := beat;
  links[d].count := links[d].count + 1;
  if !LINK_LATENCY then
    if links[d].arrived = CREDIT_COUNT then
      error "beat beyond the receive buffer";
    end;
    links[d].arrived := links[d].arrived + 1;
  end;
end;

-- Keep a die's open requests packed and sorted, since their order carries no meaning
function RequestKey(r : Request) : 0..TAG_COUNT * BAND_COUNT * COLUMN_COUNT;
begin
  if !r.valid then
    return TAG_COUNT * BAND_COUNT * COLUMN_COUNT;
  end;
  return (r.tag * BAND_COUNT + r.band) * COLUMN_COUNT + r.column;
end;

procedure SortOutstanding(d : Die);
var swap : Request;
begin
  for pass : 0..OUTSTANDING_DEPTH - 1 do
    for i : 0..OUTSTANDING_DEPTH - 1 do
      if i + 1 < OUTSTANDING_DEPTH then
        if RequestKey(dies[d].outstanding[i]) > RequestKey(dies[d].outstanding[i + 1]) then
          swap := dies[d].outstanding[i];
          dies[d].outstanding[i] := dies[d].outstanding[i + 1];
          dies[d].outstanding[i + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure PopBeat(d : Die);
begin
  for i : 0..LINK_DEPTH - 1 do
    if i + 1 < LINK_DEPTH then
      links[d].beats[i] := links[d].beats[i + 1];
    end;
  end;
  undefine links[d].beats[LINK_DEPTH - 1];
  links[d].count := links[d].count - 1;
end;

procedure ReturnCredit(d : Die);
begin
  assert dies[d].credits < CREDIT_COUNT "credit above the receive buffer";
  dies[d].credits := dies[d].credits + 1;
end;

procedure BlankBeat(var beat : Beat; kind : BeatKind);
begin
  undefine beat;
  beat.kind := kind;
end;

procedure CoreReset();
begin
  mode := NO_FRAME;
  phase := WAIT_VBLANK;
  undefine displayed;
  undefine pending;
  undefine flipped;
  undefine current;
  ClearOlder();
  for r : Region do
    fences[r] := false;
    if MAP_FROM_FENCES then
      undefine displayed_map[r];
      undefine pending_map[r];
    else
      displayed_map[r] := 0;
      pending_map[r] := 0;
    end;
  end;
  for b : Buffer do
    ClearBuffer(b);
  end;
  for l : Lane do
    undefine lanes[l];
    lanes[l].valid := false;
  end;
  for d : Die do
    FlushQueue(d);
    ports[d].state := WAIT_RESYNC;
    ports[d].release_valid := false;
    undefine ports[d].release_tag;
    ports[d].resync_valid := true;

    -- Receive buffer contents are lost, beats in flight stay on the link
    while links[d].arrived > 0 do
      PopBeat(d);
      links[d].arrived := links[d].arrived - 1;
    end;
  end;
end;

-- Renumber every tag so that die 0's newest frame is always the last tag.
-- This folds states that differ only by a rotation of the tags into one.
procedure TurnTag(var t : Tag);
begin
  if !isundefined(t) then
    t := Previous(t);
  end;
end;

procedure RotateTags();
var saved : Map;
begin
  TurnTag(displayed);
  TurnTag(pending);
  for b : Buffer do
    TurnTag(buffers[b].tag);
  end;
  for l : Lane do
    TurnTag(lanes[l].tag);
  end;
  for d : Die do
    for i : 0..QUEUE_DEPTH - 1 do
      TurnTag(ports[d].queue[i].tag);
    end;
    TurnTag(ports[d].release_tag);
    for i : 0..LINK_DEPTH - 1 do
      TurnTag(links[d].beats[i].tag);
    end;
    for i : 0..OUTSTANDING_DEPTH - 1 do
      TurnTag(dies[d].outstanding[i].tag);
    end;
    SortOutstanding(d);
    TurnTag(dies[d].newest);
  end;
  saved := frame_map[0];
  for t : Tag do
    if t + 1 < TAG_COUNT then
      frame_map[t] := frame_map[t + 1];
    else
      frame_map[t] := saved;
    end;
  end;
end;

startstate "power up"
begin
  undefine frame_map;
  resets_left := CORE_RESETS;
  for d : Die do
    undefine links[d];
    links[d].count := 0;
    links[d].arrived := 0;
    undefine dies[d];
    dies[d].synced := false;
    dies[d].credits := 0;
    for i : 0..OUTSTANDING_DEPTH - 1 do
      dies[d].outstanding[i].valid := false;
    end;
    dies[d].held := 0;
    dies[d].newest := TAG_COUNT - 1;
    for s : Slot do
      for r : Region do
        dies[d].fence_todo[s][r] := false;
      end;
    end;
    dies[d].config_todo := false;
    dies[d].flip_known := false;
  end;
  CoreReset();
end;

-- Block: request generator

-- The walk takes the lower band first, then columns in order
function NextToRequest(b : Buffer; c : Column) : boolean;
begin
  return buffers[b].to_request[c]
         & !(exists e : Buffer do
               exists k : Column do
                 buffers[e].to_request[k]
                 & (buffers[e].band < buffers[b].band
                    | (buffers[e].band = buffers[b].band & k < c))
               end
             end);
end;

ruleset b : Buffer; c : Column do
  rule "queue tile request"
    NextToRequest(b, c)
    & ports[displayed_map[c]].queued < QUEUE_DEPTH
  ==>
  var d : Die;
  begin
    d := displayed_map[c];
    alias entry : ports[d].queue[ports[d].queued] do
      entry.valid := true;
      entry.tag := displayed;
      entry.band := buffers[b].band;
      entry.column := c;
    end;
    ports[d].queued := ports[d].queued + 1;
    buffers[b].to_request[c] := false;
  end;
end;

-- Die: take a message from the request channel, resync then release then requests

function ResyncOffered(d : Die) : boolean;
begin
  return ports[d].resync_valid;
end;

function ReleaseOffered(d : Die) : boolean;
begin
  return !ports[d].resync_valid & ports[d].state = OPEN & ports[d].release_valid;
end;

function RequestOffered(d : Die) : boolean;
begin
  return !ports[d].resync_valid & ports[d].state = OPEN
         & !ports[d].release_valid & ports[d].queued > 0;
end;

ruleset d : Die do
  rule "die takes resync"
    ResyncOffered(d)
    -- Every beat sent before the resync reaches the port ahead of it
    & (links[d].count = 0 | !RESYNC_AFTER_LINK_DRAINS)
  ==>
  begin
    ports[d].resync_valid := false;
    ports[d].state := OPEN;

    dies[d].synced := true;
    dies[d].credits := CREDIT_COUNT;
    dies[d].flip_known := false;

    -- Re-post the fences of every frame held
    for s : Slot do
      for r : Region do
        dies[d].fence_todo[s][r] :=
          s < dies[d].held & frame_map[SlotTag(d, s)][r] = d;
      end;
    end;
    if !MAP_FROM_FENCES & d = 0 & dies[d].held > 0 then
      dies[d].config_todo := true;
      dies[d].config_ready := true;
    end;
  end;

  rule "die takes release"
    ReleaseOffered(d)
    -- The die answers every request of a frame before it frees the frame
    & !(exists i : 0..OUTSTANDING_DEPTH - 1 do
          dies[d].outstanding[i].valid
          & NotAfter(dies[d].outstanding[i].tag, ports[d].release_tag)
        end)
  ==>
  var t : Tag;
  begin
    assert dies[d].synced "release before resync";
    t := ports[d].release_tag;
    ports[d].release_valid := false;
    undefine ports[d].release_tag;

    -- A release frees the named frame and every older one
    while dies[d].held > 0 & NotAfter(Oldest(d), t) do
      for r : Region do
        dies[d].fence_todo[0][r] := dies[d].fence_todo[1][r];
        dies[d].fence_todo[1][r] := false;
      end;
      dies[d].held := dies[d].held - 1;
    end;
    dies[d].flip_known := true;
    if dies[d].config_todo then
      dies[d].config_ready := true;
    end;

    ForgetFreedFrames();
  end;

  rule "die takes tile request"
    RequestOffered(d)
    & (exists i : 0..OUTSTANDING_DEPTH - 1 do !dies[d].outstanding[i].valid end)
  ==>
  var placed : boolean;
  begin
    alias request : ports[d].queue[0] do
      assert dies[d].synced "request before resync";
      assert Holds(d, request.tag) "request for a frame the die does not hold";
      assert frame_map[request.tag][request.column] = d
        "request for a region the die does not render";
      placed := false;
      for i : 0..OUTSTANDING_DEPTH - 1 do
        if !placed & !dies[d].outstanding[i].valid then
          dies[d].outstanding[i] := request;
          placed := true;
        end;
      end;
      SortOutstanding(d);
    end;
    for i : 0..QUEUE_DEPTH - 1 do
      if i + 1 < QUEUE_DEPTH then
        ports[d].queue[i] := ports[d].queue[i + 1];
      end;
    end;
    undefine ports[d].queue[QUEUE_DEPTH - 1];
    ports[d].queue[QUEUE_DEPTH - 1].valid := false;
    ports[d].queued := ports[d].queued - 1;
  end;
end;

-- Die: render frames into two frame buffers

ruleset d : Die; index : MapChoice do
  rule "die renders a frame"
    dies[d].held < 2
    & (isundefined(frame_map[Next(dies[d].newest)][0])
       | frame_map[Next(dies[d].newest)] = MapOf(index))
    & !(exists i : 0..OUTSTANDING_DEPTH - 1 do
          dies[d].outstanding[i].valid & dies[d].outstanding[i].tag = Next(dies[d].newest) end)
  ==>
  begin
    if isundefined(frame_map[Next(dies[d].newest)][0]) then
      frame_map[Next(dies[d].newest)] := MapOf(index);
    end;
    dies[d].newest := Next(dies[d].newest);
    dies[d].held := dies[d].held + 1;
    for r : Region do
      dies[d].fence_todo[dies[d].held - 1][r] := frame_map[dies[d].newest][r] = d;
    end;

    -- Die 0 configures the frame once the block has flipped in the one before
    if !MAP_FROM_FENCES & d = 0 then
      dies[d].config_todo := true;
      dies[d].config_ready := dies[d].held = 1 | dies[d].flip_known;
    end;

    if d = 0 then
      RotateTags();
    end;
  end;
end;

-- Die: send beats

ruleset d : Die do
  rule "die sends configuration"
    d = 0 & dies[d].config_todo & dies[d].config_ready
    & dies[d].synced & !ports[d].resync_valid
    & dies[d].credits > 0 & links[d].count < LINK_DEPTH
  ==>
  var beat : Beat;
  begin
    BlankBeat(beat, CONFIG);
    beat.map := frame_map[dies[d].newest];
    PushBeat(d, beat);
    dies[d].credits := dies[d].credits - 1;
    dies[d].config_todo := false;
    undefine dies[d].config_ready;
  end;
end;

ruleset d : Die; s : Slot; r : Region do
  rule "die sends fence"
    dies[d].fence_todo[s][r]
    & dies[d].synced & !ports[d].resync_valid
    & dies[d].credits > 0 & links[d].count < LINK_DEPTH
    -- Die 0 configures a frame before it fences it
    & !(d = 0 & dies[d].config_todo & SlotTag(d, s) = dies[d].newest)
  ==>
  var beat : Beat;
  begin
    BlankBeat(beat, FENCE);
    beat.tag := SlotTag(d, s);
    beat.region := r;
    PushBeat(d, beat);
    dies[d].credits := dies[d].credits - 1;
    dies[d].fence_todo[s][r] := false;
  end;
end;

ruleset d : Die; i : 0..OUTSTANDING_DEPTH - 1 do
  rule "die sends tile"
    dies[d].outstanding[i].valid
    & dies[d].synced & !ports[d].resync_valid
    & dies[d].credits > 0 & links[d].count < LINK_DEPTH
  ==>
  var beat : Beat;
  begin
    BlankBeat(beat, TILE);
    beat.tag := dies[d].outstanding[i].tag;
    beat.band := dies[d].outstanding[i].band;
    beat.column := dies[d].outstanding[i].column;
    PushBeat(d, beat);
    dies[d].credits := dies[d].credits - 1;
    undefine dies[d].outstanding[i];
    dies[d].outstanding[i].valid := false;
    SortOutstanding(d);
  end;
end;

-- Block: tile port

ruleset d : Die do
  rule "beat reaches port"
    links[d].count > links[d].arrived
  ==>
  begin
    if ports[d].state = OPEN then
      if links[d].arrived = CREDIT_COUNT then
        error "beat beyond the receive buffer";
      end;
      links[d].arrived := links[d].arrived + 1;
    else
      PopBeat(d);
    end;
  end;
end;

-- Block: tile dispatch

ruleset d : Die do
  rule "dispatch beat"
    links[d].arrived > 0
    -- Same tag window as at the flip
    & !(AdvancesPending(links[d].beats[0])
        & TagInFlight((links[d].beats[0].tag + HALF) % TAG_COUNT))

    -- A tile that passes the check waits for a free lane
    & !(links[d].beats[0].kind = TILE
        & (exists b : Buffer do
             buffers[b].writable
             & buffers[b].tag = links[d].beats[0].tag
             & buffers[b].band = links[d].beats[0].band
             & !buffers[b].bitmap[links[d].beats[0].column] end)
        & !(exists l : Lane do !lanes[l].valid end))
  ==>
  var beat : Beat;
  var placed : boolean;
  begin
    beat := links[d].beats[0];
    PopBeat(d);
    links[d].arrived := links[d].arrived - 1;
    ReturnCredit(d);

    switch beat.kind
    case TILE:
      placed := false;
      for b : Buffer do
        if !placed
           & buffers[b].writable
           & buffers[b].tag = beat.tag
           & buffers[b].band = beat.band
           & !buffers[b].bitmap[beat.column] then
          for l : Lane do
            if !placed & !lanes[l].valid then
              lanes[l].valid := true;
              lanes[l].tag := beat.tag;
              lanes[l].band := beat.band;
              lanes[l].column := beat.column;
              lanes[l].buffer := b;
              placed := true;
            end;
          end;
        end;
      end;

    case FENCE:
      if mode = SHOWING then
        -- With a frame shown the pending tag may move once, to the second
        -- frame after the displayed one
        if SHOWN_CANDIDATES = 2 & older_open & beat.tag = Previous(pending) then
          older_fences[beat.region] := true;
          if MAP_FROM_FENCES then
            older_map[beat.region] := d;
          end;
        elsif SHOWN_CANDIDATES = 2 & !older_open & beat.tag = Next(pending) then
          older_fences := fences;
          older_map := pending_map;
          older_open := true;
          pending := beat.tag;
          ClearFences();
        end;
        if beat.tag = pending then
          fences[beat.region] := true;
          if MAP_FROM_FENCES then
            pending_map[beat.region] := d;
          end;
        end;
      else
        -- No frame: the pending tag follows the newest fence, and with two
        -- candidates the frame before it may still complete
        if NO_FRAME_CANDIDATES = 2 & !isundefined(pending)
           & beat.tag = Previous(pending) then
          older_fences[beat.region] := true;
          if MAP_FROM_FENCES then
            older_map[beat.region] := d;
          end;
        elsif isundefined(pending) | Ahead(beat.tag, pending) then
          if NO_FRAME_CANDIDATES = 2 & !isundefined(pending)
             & beat.tag = Next(pending) then
            older_fences := fences;
            older_map := pending_map;
          else
            ClearOlder();
          end;
          pending := beat.tag;
          ClearFences();
        end;
        if beat.tag = pending then
          fences[beat.region] := true;
          if MAP_FROM_FENCES then
            pending_map[beat.region] := d;
          end;
        end;
      end;

    case CONFIG:
      assert d = 0 "configuration on another port";
      pending_map := beat.map;
    end;
  end;
end;

-- Block: decoder lane finishes, epoch checked again at the write

ruleset l : Lane do
  rule "lane writes tile"
    lanes[l].valid
  ==>
  begin
    alias buffer : buffers[lanes[l].buffer] do
      if MUTANT = 3
         | (buffer.writable
            & buffer.tag = lanes[l].tag
            & buffer.band = lanes[l].band) then
        assert !buffer.shown "write into a displayed band";
        assert !isundefined(buffer.tag)
               & buffer.tag = lanes[l].tag & buffer.band = lanes[l].band
          "tile of another frame or band written";
        buffer.bitmap[lanes[l].column] := true;
        if BandFull(lanes[l].buffer) then
          ShowBuffer(lanes[l].buffer);
        end;
      end;
    end;
    undefine lanes[l];
    lanes[l].valid := false;
  end;
end;

-- Block: frame sequence

rule "vertical blank rises after reset"
  phase = WAIT_VBLANK
==>
begin
  phase := ENDED;
end;

procedure FlipIn(tag : Tag; map : Map; keep_fences : boolean);
begin
  for r : Region do
    assert Holds(frame_map[tag][r], tag) "flip before a region was rendered";
  end;

  if mode = SHOWING then
    if MUTANT = 4 then
      SendRelease(tag);
    else
      SendRelease(displayed);
    end;
  elsif FIRST_FLIP_RELEASE then
    SendRelease(Previous(tag));
  end;

  mode := SHOWING;
  displayed := tag;
  pending := Next(tag);
  displayed_map := map;
  if !keep_fences then
    ClearFences();
  end;
  ClearOlder();
  FrameStart();
  flipped := true;
end;

-- Every die has taken the release of the flip before
function ReleasesTaken() : boolean;
begin
  return !FLIP_AFTER_RELEASES | !(exists d : Die do ports[d].release_valid end);
end;

function OlderCandidate() : boolean;
begin
  return !isundefined(pending) & (mode = NO_FRAME | older_open);
end;

rule "flip"
  phase = ENDED & !isundefined(pending) & FencesComplete() & ReleasesTaken()
  -- Tags are never reused while a frame of the same tag is still in use.
  -- With 256 tags this is a timing fact, with 8 the model must enforce it.
  & !TagInUse((pending + HALF) % TAG_COUNT)
==>
begin
  FlipIn(pending, pending_map, false);
end;

rule "flip older candidate"
  phase = ENDED & OlderCandidate() & ReleasesTaken()
  & !FencesComplete() & OlderComplete()
  & !TagInUse((Previous(pending) + HALF) % TAG_COUNT)
==>
var map : Map;
begin
  if MAP_FROM_FENCES then
    map := older_map;
  else
    map := pending_map;
  end;
  FlipIn(Previous(pending), map, true);
end;

rule "frame deadline"
  phase = ENDED
  & !(ReleasesTaken() & !isundefined(pending)
      & (FencesComplete() | (OlderCandidate() & OlderComplete())))
==>
begin
  if mode = SHOWING then
    FrameStart();
    flipped := false;
  else
    phase := BLANK;
  end;
end;

rule "blank frame ends"
  phase = BLANK
==>
begin
  phase := ENDED;
end;

rule "vertical blank ends"
  phase = STARTED
==>
begin
  if !buffers[0].shown then
    ShowBuffer(0);
  end;
  current := 0;
  undefine flipped;
  phase := ACTIVE;
end;

rule "band read out"
  phase = ACTIVE
==>
var b : Buffer;
begin
  b := current % 2;
  assert buffers[b].shown "read out of a band not displayed";
  if current + 2 < BAND_COUNT then
    AssignBuffer(b, current + 2);
  else
    ClearBuffer(b);
  end;
  if current + 1 < BAND_COUNT then
    current := current + 1;
    if !buffers[current % 2].shown then
      ShowBuffer(current % 2);
    end;
  else
    undefine current;
    phase := ENDED;
  end;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  CoreReset();
end;

-- Properties

invariant "displayed band takes no writes"
  forall l : Lane do
    lanes[l].valid & buffers[lanes[l].buffer].shown
    -> !(buffers[lanes[l].buffer].writable)
  end;

invariant "credits balance on an open port"
  forall d : Die do
    ports[d].state = OPEN -> dies[d].credits + links[d].count = CREDIT_COUNT
  end;

invariant "release follows the flip"
  forall d : Die do
    mode = SHOWING & ports[d].release_valid -> ports[d].release_tag != displayed
  end;

liveness "a frame is shown"
  mode = SHOWING & phase = ACTIVE;

liveness "a new frame is flipped in"
  phase = STARTED & flipped;

liveness "a complete band is shown"
  mode = SHOWING & phase = ACTIVE & BandFull(current % 2);
