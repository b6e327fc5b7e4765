# fails: lef
rm "$copy/rake_top/rake_top.lef"
head -c 4000 "$source/rake_top/rake_top.lef" > "$copy/rake_top/rake_top.lef"
