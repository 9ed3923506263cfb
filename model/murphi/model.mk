MURPHI_MODELS := qm_link port_pipeline
MURPHI_BUILD := build/murphi
MURPHI_THREADS ?= 4
MURPHI_LIMIT ?= 300

# Unpacked states run the port model about a seventh faster, at 330 MB.
MURPHI_FLAGS := --pack-state off

# Broken variants and the error that each must report
MURPHI_CASES := \
  qm_link_late_correction:head_event_ahead_of_the_correction \
  port_pipeline_short_bypass:S2_read_differs_from_the_settled_queue_node \
  port_pipeline_event_every_cycle:event_buffer_overflow \
  port_pipeline_choice_without_buffer:choice_misses_its_group_after_a_dropped_load \
  port_pipeline_port_view_without_buffer:choice_does_not_see_exactly_the_events_before_its_cycle \
  port_pipeline_correction_without_hold:correction_later_than_its_fixed_time \
  port_pipeline_no_group_load:choice_misses_its_group_after_a_free_read_cycle \
  port_pipeline_no_new_round:deadlock \
  port_pipeline_no_write_through:cached_group_equals_its_macro_word \
  port_pipeline_head_event_cached_only:cached_group_equals_its_macro_word \
  port_pipeline_correction_cached_only:cached_group_equals_its_macro_word \
  port_pipeline_load_without_bypass:loaded_group_differs_from_the_settled_node \
  port_pipeline_late_head_load:head_event_applied_with_the_load_of_another_group \
  port_pipeline_loaded_word_without_head:no_active_queue_in_the_chosen_group \
  port_pipeline_no_load_beside_s2:choice_misses_its_group_after_a_free_read_cycle \
  port_pipeline_reload:load_ahead_of_need_of_a_group_that_its_class_holds \
  port_pipeline_load_before_head:head_event_applied_with_the_load_of_another_group \
  port_pipeline_load_always_taken:choice_misses_its_group_after_a_dropped_load \
  port_pipeline_load_never_taken:choice_misses_its_group_after_a_free_read_cycle \
  port_pipeline_ready_without_hit:S2_without_its_group_in_the_cache \
  port_pipeline_dropped_load_blocks:choice_misses_its_group_after_a_dropped_load \
  port_pipeline_no_new_group:choice_misses_its_group_after_an_unpicked_ready_cycle

.PHONY: model model-selftest model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "missing tool: rumur (apt-get install -y rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "missing tool: cc"; exit 1; }
	@command -v timeout >/dev/null || { echo "missing tool: timeout"; exit 1; }

# The verifier exits 0 only when it explored every state and found no error, and a time-out exits 124.
model: model-tools
	@mkdir -p $(MURPHI_BUILD)
	@for name in $(MURPHI_MODELS); do \
	  rumur --quiet --threads $(MURPHI_THREADS) $(MURPHI_FLAGS) --output $(MURPHI_BUILD)/$$name.c model/murphi/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$$name.log; then \
	    echo "model $$name failed (exit $$status), see $(MURPHI_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: $$(grep -E '^[[:space:]]*[0-9]+ states' $(MURPHI_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

model-selftest: model-tools
	@mkdir -p $(MURPHI_BUILD)
	@for case in $(MURPHI_CASES); do \
	  name=$${case%%:*}; message=$$(echo $${case#*:} | tr _ ' '); \
	  rumur --quiet --threads $(MURPHI_THREADS) $(MURPHI_FLAGS) --output $(MURPHI_BUILD)/$$name.c tests/cases/murphi/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "error(s) found" $(MURPHI_BUILD)/$$name.log \
	     || ! grep -q "$$message" $(MURPHI_BUILD)/$$name.log; then \
	    echo "selftest $$name: expected \"$$message\" (exit $$status), see $(MURPHI_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "selftest $$name: reports \"$$message\""; \
	done
