# fails: gds
rm "$copy/rake_part/rake_part.gds"
head -c 1000000 "$source/rake_part/rake_part.gds" > "$copy/rake_part/rake_part.gds"
