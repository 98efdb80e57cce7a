# Release 1.2 on the spare cells of release 1.1: unlisted AHB offsets answer ERROR, and the
# IDCODE's version field becomes 2. Nets and cells are those of release 1.1's final netlist.
#
#   eco_cut CELL PIN NET      moves one pin of a release 1.1 cell onto a new net
#   eco_spare SPARE {PIN NET ...}
#                             takes a spare's pins off its group's tie net and onto these nets
#
# Every other connection of release 1.1 stays as it is.

# AHB decode error
# The RTL adds "unlisted" to the condition that ends a READY data phase with ERROR:
#   decode_error = (needs_core & !core_ready_sync) | unlisted
#   unlisted     = data_word > 10 | data_word == 3
# Synthesis made two nets of the old condition. _015115_ (needs_core & !core_ready_sync) drives
# HRESP through _070771_ and the ERROR_END transition through _096948_; _015123_ (the same
# condition or a SNAPSHOT write) holds HREADYOUT low through _070779_. Both take "unlisted". The
# ERROR_END transition reads _015115_ in SNAPSHOT_WAIT too, so the new term is gated by state[1]
# low; READY and ERROR_END are the states with state[1] low, and ERROR_END ignores it.
#
# release 1.1 nets that the new logic reads
#   _006909_ _006910_ _006911_  data_word[0], [1], [2] inverted (flop outputs)
#   _014972_ _014973_           data_word[2], [3]
#   _015006_                    data_word[7:4] == 0
#   _015004_                    data_word[9:8] == 0
#   _006620_                    state[1] inverted (flop output)

# the old conditions, cut from their loads
eco_cut _070769_ Y eco_core_error_old
eco_cut _070778_ Y eco_hold_ready_old

# low word unlisted: 3 and 11 are data_word[1:0] == 3 with data_word[2] low, 12 to 15 have [3:2] == 3
eco_spare spare_0_7_nor0 {A _006910_ B _006909_ Y eco_word_1_0}
eco_spare spare_0_7_aoi {A1 _014973_ A2 _014972_ B1 eco_word_1_0 B2 _006911_ Y eco_low_listed}
eco_spare spare_0_7_inv0 {A eco_low_listed Y eco_low_unlisted}

# upper word not zero
eco_spare spare_0_7_nand0 {A _015006_ B _015004_ Y eco_upper_unlisted}

# listed, or state[1] high
eco_spare spare_0_7_oai {A1 eco_upper_unlisted A2 eco_low_unlisted B _006620_ Y eco_listed_or_state_1}

# the old conditions or an unlisted offset, onto the old nets
eco_spare spare_0_7_inv1 {A eco_core_error_old Y eco_core_error_old_n}
eco_spare spare_0_7_nand1 {A eco_core_error_old_n B eco_listed_or_state_1 Y _015115_}
eco_spare spare_0_7_nor1 {A eco_hold_ready_old B eco_hold_ready_old Y eco_hold_ready_old_n}
eco_spare spare_0_8_nand0 {A eco_hold_ready_old_n B eco_listed_or_state_1 Y _015123_}

# IDCODE version 2
# idcode_shift[28] loads 0 and [29] loads 1 in Capture-DR (0x10A5_1001 was 1 and 0). Both flops
# store the true value. _021823_ is low in Capture-DR and may be low in Shift-DR, _021820_ is
# high in Shift-DR only, so Capture-DR is both low.
#
# release 1.1 nets that the new logic reads
#   _021823_ _021820_  TAP state decode, as above
#   _021881_           next idcode_shift[28] with the old value
#   _021882_           next idcode_shift[29] inverted, with the old value, into inverter _077802_

eco_cut {u_tap.idcode_shift[28]$_DFFE_PP_} D eco_idcode_28_next
eco_cut _077802_ A eco_idcode_29_next_n

# Capture-DR
eco_spare spare_0_1_aoi {A1 _021823_ A2 _021823_ B1 _021820_ B2 _021820_ Y eco_capture_dr}

# bit 28 low in Capture-DR
eco_spare spare_0_1_inv0 {A _021881_ Y eco_idcode_28_old_n}
eco_spare spare_0_1_nor0 {A eco_idcode_28_old_n B eco_capture_dr Y eco_idcode_28_next}

# bit 29 high in Capture-DR
eco_spare spare_0_1_inv1 {A _021882_ Y eco_idcode_29_old}
eco_spare spare_0_1_nor1 {A eco_idcode_29_old B eco_capture_dr Y eco_idcode_29_next_n}
