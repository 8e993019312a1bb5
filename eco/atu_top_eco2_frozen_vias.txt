# The vias that the sign-off command's frozen check counts as changes of M1 on the ECO 2 top: net and
# place (um), as the check printed them in the runs eco2-except (release 1.4.1), five to a run, written
# out here by hand from those runs' output. make eco2-via-pins finds the cell pin under each.
_05344_ 73.845 142.749
_05345_ 73.899 142.605
_05346_ 73.953 142.713
_05347_ 74.223 142.173
_05348_ 74.277 142.101
_05349_ 74.331 142.065
_05350_ 43.713 125.667
_05451_ 44.523 126.279
_05453_ 38.043 129.015
_05454_ 43.497 125.937
_05455_ 43.443 125.973
_05457_ 44.793 126.405
_05458_ 44.739 126.549
_05461_ 42.687 127.017
_10742_ 74.385 142.101
_10753_ 44.415 126.513
_10757_ 44.253 126.549
_10769_ 44.955 128.979
eco2_data_0 44.512 126.585
eco2_data_4 73.942 143.181
eco2_gray_high 74.493 142.065
eco2_gray_low 43.767 125.937
eco2_id_address 43.335 126.009
eco2_saturated_read 43.929 126.045
eco2_status_address_high 42.471 127.053
eco2_status_address_low 44.793 126.315
eco2_status_address_mid 44.577 126.585
eco2_status_bit_pair 42.579 126.945
eco2_status_read 73.386 142.515
spare_0_low 43.713 126.783
spare_1_low 73.467 142.101
