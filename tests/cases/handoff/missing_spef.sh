# fails: files
rm "$copy/rake_top/rake_top_fast.spef"
