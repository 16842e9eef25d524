# Bad input for the flat budget check: the slot request's latest budget falls from 320 to 200 ps,
# less than the top gives it in every place
s/^out_req\tin\t320\t/out_req\tin\t200\t/
