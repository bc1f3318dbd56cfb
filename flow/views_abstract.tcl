set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_LAYOUT)

# Every routing layer in use is closed over the die, apart from the pins, so the chip routes
# over the block on met5 only
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
