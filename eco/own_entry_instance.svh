  exa_own_entry u_own (
    .slot_valid(~slot_valid_n),
    .slot_aging(~slot_aging_n),
    .slot_iu(iu_t'(~slot_iu_n)),
    .command_index(~command_index_n),
    .has_cfree(~has_cfree_n),
    .has_free(~has_free_n),
    .free_way(~free_way_n),
    .match(~match_n),
    .overflow(~overflow_n),
    .exchange_way(~exchange_way_n),
    .exchange_valid(~exchange_valid_n),
    .tag_equal(~tag_equal_n),
    .tag_equal_next(~tag_equal_next_n),
    .same_index(~same_index_n),
    .d1_valid(~d1_valid_n),
    .d1_exchange_set(~d1_exchange_set_n),
    .d1_exchange_clear(~d1_exchange_clear_n),
    .d1_written(~d1_written_n),
    .d1_way(~d1_way_n),
    .d1_command_index(~d1_command_index_n),
    .d1_command_way(~d1_command_way_n),
    .d1_change_index(~d1_change_index_n),
    .d1_change(~d1_change_n),
    .d1_late(~d1_late_n),
    .d1_tracked(~d1_tracked_n),
    .d1_slot_command_index(~d1_slot_command_index_n),
    .d1_push_way(~d1_push_way_n),
    .h8_writer(~h8_writer_n),
    .h8_way(~h8_way_n),
    .h8_command_index(~h8_command_index_n),
    .h8_command_way(~h8_command_way_n),
    .h8_change_index(~h8_change_index_n),
    .h8_change(~h8_change_n),
    .h9_writer(~h9_writer_n),
    .h9_way(~h9_way_n),
    .h9_command_index(~h9_command_index_n),
    .h9_command_way(~h9_command_way_n),
    .h9_change_index(~h9_change_index_n),
    .h9_change(~h9_change_n),
    .h10_writer(~h10_writer_n),
    .h10_way(~h10_way_n),
    .h10_command_index(~h10_command_index_n),
    .h10_command_way(~h10_command_way_n),
    .early_command_index(~early_command_index_n),
    .early_command_way(~early_command_way_n),
    .pointer_equal(~pointer_equal_n),
    .pointer_way(~pointer_way_n),
    .own_free(own_free),
    .own_ahead(own_ahead)
  );
