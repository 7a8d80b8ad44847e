# out_valid moved to the west edge
# expect: port out_valid is not on the east edge
/^    - out_valid + NET out_valid/,/;/s/PLACED ( [0-9]* /PLACED ( 360 /
