# ARRAY REGISTERS
# slang reads every unpacked array as a memory, and memory_share later packs its
# words into wider ones (queue_slot, 64 words of 6 bits, became two words of 192),
# so that the flops lose their element names. Map the arrays to flops first, so
# that each flop is named after its element and bit (queue_slot[5][2]) as in the RTL.
memory_collect
memory_map
