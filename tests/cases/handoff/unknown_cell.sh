# fails: link
rm "$copy/rake_part/rake_part.v"
sed '0,/ sg13g2_buf_1 /s// sg13g2_buf_99 /' "$source/rake_part/rake_part.v" > "$copy/rake_part/rake_part.v"
