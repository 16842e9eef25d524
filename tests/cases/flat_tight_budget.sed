# Bad input for the flat budget check: the slot request's latest budget falls from 320 to 150 ps,
# less than the top gives it in every place (at least 191 ps in the release 1.9 layout)
s/^out_req\tin\t320\t/out_req\tin\t150\t/
