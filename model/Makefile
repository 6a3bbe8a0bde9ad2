# =====================================================================
# Makefile   Murphi models of the collision buffer
# =====================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     ?= $(abspath $(MODEL_DIR)/../build/model)
THREADS   ?= 2

RUMUR       ?= rumur
RUMUR_FLAGS  = --threads $(THREADS) --colour off
CFLAGS       = -std=c11 -O2 -mcx16
LDLIBS       = -lpthread

MODELS := trf_messages trf_steering

# Size overrides, for example SIZES="DEPTH=2 LINK_DEPTH=2"
SIZES ?=
size_edits = $(foreach s,$(SIZES),-e 's/^\(  $(firstword $(subst =, ,$(s))) *: \)[^;]*;/\1$(lastword $(subst =, ,$(s)));/')

.PHONY: model mutants clean FORCE
.SECONDARY:

# =====================================================================
# Models
# =====================================================================

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD) $(BUILD)/mutants:
	mkdir -p $@

$(BUILD)/%.m: $(MODEL_DIR)/%.m FORCE | $(BUILD)
	sed -e '' $(size_edits) $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.log: $(BUILD)/%.bin FORCE
	@echo "== $*"
	@$< > $@.run 2>&1 || { tail -n 80 $@.run; echo "$*: FAILED"; exit 1; }
	@mv $@.run $@
	@grep -h -e 'error(s) found' -e 'No error found' -e 'rules fired in' $@ | sed 's/^[[:space:]]*/   /'

# =====================================================================
# Broken variants
# =====================================================================

# Each variant is a sed edit of one model and the check that must fire.
# The bound variants tighten a limit by one to show that it is reached.
# Steering variants other than the reset one hold rst_n high, so that
# their traces are plain input sequences.  Checkers run on one thread
# here, so that the first error found, and its trace, are repeatable.

replay_ignores_load   = -e 's/if entry\[i\]\.tile != ld_target then/if true then/'
replay_needs_load     = -e 's/if entry\[i\]\.tile != ld_target then/if entry[i].tile != ld_target \& ld_target != TILES then/'
replay_youngest       = -e 's/if replay = DEPTH & entry\[i\]\.valid then/if entry[i].valid then/'
no_hold_on_load       = -e 's/hold := blocked | wb_port\.tile = ld_target;/hold := blocked;/'
hold_behind_any_load  = -e 's/forward := !blocked;/forward := !blocked \& ld_target = TILES;/' \
                        -e 's/hold := blocked | wb_port\.tile = ld_target;/hold := blocked | ld_target != TILES;/'
forward_behind_held   = -e 's/forward := !blocked;/forward := true;/'
ready_current_state   = -e 's/wb_ready := \(.*\)Occupancy() <= READY_LEVEL;/wb_ready := \1held <= READY_LEVEL;/'
ready_one_high        = -e 's/READY_LEVEL  : DEPTH - 2;/READY_LEVEL  : DEPTH - 1;/'
no_bubble             = -e 's/starve != STARVE_LIMIT/true/'
long_bubble           = -e 's/starve != STARVE_LIMIT/starve < STARVE_LIMIT/'
age_bound             = -e 's/AGE_LIMIT    : STARVE_LIMIT + 2;/AGE_LIMIT    : STARVE_LIMIT + 1;/'
tile_wb_wins          = -e 's/if tile_in\[t\]\.ld\.valid then/if tile_in[t].ld.valid \& !tile_in[t].wb.valid then/'
tile_wb_wins_msg      = -e 's/    if message\.ld_valid then/    if message.ld_valid \& message.wb_kind = NONE then/'
no_reset              = -e 's/^  (ld_valid -> (rst_n & ld_ready)) &$$/  rst_n \& (ld_valid -> (rst_n \& ld_ready)) \&/'
reset_keeps_buffer    = -e '/Reset discards every held writeback/,/^  end;/s/ClearWriteback(entry\[i\]);/entry[i] := entry[i];/'

model_steering-replay-ignores-load    = trf_steering
edit_steering-replay-ignores-load     = $(replay_ignores_load) $(no_reset)
expect_steering-replay-ignores-load   = invariant "writeback lost"

model_steering-no-hold-on-load        = trf_steering
edit_steering-no-hold-on-load         = $(no_hold_on_load) $(no_reset)
expect_steering-no-hold-on-load       = invariant "writeback lost"

model_steering-tile-wb-wins           = trf_steering
edit_steering-tile-wb-wins            = $(tile_wb_wins) $(no_reset)
expect_steering-tile-wb-wins          = writeback written twice

model_steering-tile-wb-wins-unheld    = trf_steering
edit_steering-tile-wb-wins-unheld     = $(tile_wb_wins) $(no_hold_on_load) $(no_reset)
expect_steering-tile-wb-wins-unheld   = invariant "row contents differ from the stated outcome"

model_steering-hold-behind-any-load   = trf_steering
edit_steering-hold-behind-any-load    = $(hold_behind_any_load) $(no_reset)
expect_steering-hold-behind-any-load  = invariant "row contents differ from the stated outcome"

model_steering-reset-keeps-buffer     = trf_steering
edit_steering-reset-keeps-buffer      = $(reset_keeps_buffer)
expect_steering-reset-keeps-buffer    = invariant "buffer does not drain with idle ports"

model_steering-replay-youngest        = trf_steering
edit_steering-replay-youngest         = $(replay_youngest) $(no_reset)
expect_steering-replay-youngest       = writeback order within a tile

model_steering-forward-behind-held    = trf_steering
edit_steering-forward-behind-held     = $(forward_behind_held) $(no_reset)
expect_steering-forward-behind-held   = two writebacks broadcast to one tile

model_steering-ready-current-state    = trf_steering
edit_steering-ready-current-state     = $(ready_current_state) $(no_reset)
expect_steering-ready-current-state   = collision buffer overflow

model_steering-ready-one-high         = trf_steering
edit_steering-ready-one-high          = $(ready_one_high) $(no_reset)
expect_steering-ready-one-high        = collision buffer overflow

model_steering-replay-needs-load      = trf_steering
edit_steering-replay-needs-load       = $(replay_needs_load) $(no_reset)
expect_steering-replay-needs-load     = invariant "buffer does not drain with idle ports"

model_steering-drain-bound            = trf_steering
edit_steering-drain-bound             = -e 's/DRAIN_LIMIT  : DEPTH + 2;/DRAIN_LIMIT  : DEPTH + 1;/' $(no_reset)
expect_steering-drain-bound           = invariant "buffer does not drain with idle ports"

model_steering-no-bubble              = trf_steering
edit_steering-no-bubble               = $(no_bubble) $(no_reset)
expect_steering-no-bubble             = invariant "oldest held writeback exceeds its maximum hold time"

model_steering-age-bound              = trf_steering
edit_steering-age-bound               = $(age_bound) $(no_reset)
expect_steering-age-bound             = invariant "oldest held writeback exceeds its maximum hold time"

model_steering-long-bubble            = trf_steering
edit_steering-long-bubble             = $(long_bubble) $(no_reset)
expect_steering-long-bubble           = invariant "load ready low for more than one cycle"

model_messages-replay-ignores-load    = trf_messages
edit_messages-replay-ignores-load     = $(replay_ignores_load)
expect_messages-replay-ignores-load   = tile received a replay row beside a load

model_messages-no-hold-on-load        = trf_messages
edit_messages-no-hold-on-load         = $(no_hold_on_load)
expect_messages-no-hold-on-load       = invariant "writeback lost"

model_messages-tile-wb-wins           = trf_messages
edit_messages-tile-wb-wins            = $(tile_wb_wins_msg)
expect_messages-tile-wb-wins          = writeback written twice

model_messages-tile-wb-wins-unheld    = trf_messages
edit_messages-tile-wb-wins-unheld     = $(tile_wb_wins_msg) $(no_hold_on_load)
expect_messages-tile-wb-wins-unheld   = invariant "row contents differ from the stated outcome"

model_messages-hold-behind-any-load   = trf_messages
edit_messages-hold-behind-any-load    = $(hold_behind_any_load)
expect_messages-hold-behind-any-load  = invariant "row contents differ from the stated outcome"

model_messages-replay-youngest        = trf_messages
edit_messages-replay-youngest         = $(replay_youngest)
expect_messages-replay-youngest       = writeback order within a tile

model_messages-forward-behind-held    = trf_messages
edit_messages-forward-behind-held     = $(forward_behind_held)
expect_messages-forward-behind-held   = two writebacks sent to one tile

model_messages-ready-current-state    = trf_messages
edit_messages-ready-current-state     = $(ready_current_state)
expect_messages-ready-current-state   = collision buffer overflow

model_messages-replay-needs-load      = trf_messages
edit_messages-replay-needs-load       = $(replay_needs_load)
expect_messages-replay-needs-load     = invariant "buffer does not drain with idle ports"

model_messages-no-bubble              = trf_messages
edit_messages-no-bubble               = $(no_bubble)
expect_messages-no-bubble             = invariant "oldest held writeback exceeds its maximum hold time"

model_messages-age-bound              = trf_messages
edit_messages-age-bound               = $(age_bound)
expect_messages-age-bound             = invariant "oldest held writeback exceeds its maximum hold time"

model_messages-long-bubble            = trf_messages
edit_messages-long-bubble             = $(long_bubble)
expect_messages-long-bubble           = invariant "load ready low for more than one cycle"

MUTANTS := $(patsubst model_%,%,$(filter model_%,$(.VARIABLES)))

mutants: THREADS = 1
mutants: $(sort $(MUTANTS:%=$(BUILD)/mutants/%.fired))

$(BUILD)/mutants/%.m: FORCE | $(BUILD)/mutants
	sed -e '' $(size_edits) $(MODEL_DIR)/$(model_$*).m > $@.base
	sed $(edit_$*) $@.base > $@.new
	@if cmp -s $@.new $@.base; then echo "$*: edit matched nothing"; exit 1; fi
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/mutants/%.fired: $(BUILD)/mutants/%.bin FORCE
	@rm -f $@
	@if $< > $(BUILD)/mutants/$*.log 2>&1; then echo "$*: no error found"; exit 1; fi
	@grep -q -F '$(expect_$*)' $(BUILD)/mutants/$*.log || \
	  { echo "$*: another check fired"; grep -m 1 -A 2 'error trace' $(BUILD)/mutants/$*.log; exit 1; }
	@echo '$*: $(expect_$*)' | tee $@

clean:
	rm -rf $(BUILD)
